# cells placed by script before global placement
source [file join $::env(PROJECT_DIR) flow bus_stages.tcl]
source [file join $::env(PROJECT_DIR) flow response_register.tcl]
