# the antenna repair after detailed routing reroutes through the global
# router, which then meets the overflow that global routing left
grt::set_allow_congestion 1

# timing ECO on the global routes' parasitics, before detailed routing
source $::env(ECO_TCL)
