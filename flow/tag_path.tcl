# setup of the tag SRAM's one-cycle read and compare at SS, in the flow's
# constraints with propagated clocks (the func constraints hold the burst
# gates' enables at 1 by case analysis, and OpenSTA then passes no clock
# edge through them), on a routed database and its
# extraction; run with
#   TAG_ODB=<odb> TAG_SPEF=<spef> openroad -exit flow/tag_path.tcl
# (make tag-path runs it on the final database; make signoff calls it)
# It prints the worst paths out of the tag SRAM (read data into the compare
# and the stage register) and into it (address and enable), each with the
# clock arrivals at both ends, so that each clock schedule can be read for
# this path. It is a report, not a pass/fail check.
set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {TAG_ODB TAG_SPEF} {
  if { ![info exists ::env($name)] } {
    puts stderr "tag_path: $name is not set"
    exit 1
  }
}
if { [catch {exec make --no-print-directory -C $root -f $::env(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$root/flow/config.mk CORNER=WC print-LIB_FILES 2>@1} text]
     || ![regexp -line {^LIB_FILES: (.*)$} $text -> libraries] || [llength $libraries] == 0 } {
  puts stderr "tag_path: make could not list the slow libraries"
  exit 1
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(TAG_ODB)
set ::clock_tree_built 1
read_sdc $root/constraints/selayar_pme_flow.sdc
set_case_analysis 0 [get_ports test_scan_enable]
set_propagated_clock [all_clocks]
read_spef $::env(TAG_SPEF)

set tag [get_cells u_lookup.u_tag_ram.u_ram]
if { [llength $tag] != 1 } {
  puts stderr "tag_path: no tag SRAM u_lookup.u_tag_ram.u_ram"
  exit 1
}
proc tag_worst { args } {
  sta::redirect_string_begin
  report_checks -path_delay max -format end {*}$args -group_path_count 1
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if { [regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack] } {
      return $slack
    }
  }
  return ""
}
foreach {label direction} {"out of the tag SRAM" -from "into the tag SRAM" -to} {
  set slack [tag_worst $direction $tag]
  if { $slack == "" } {
    puts stderr "tag_path: no path $label"
    exit 1
  }
  puts [format "tag_path: worst setup %s at SS: %.1f ps" $label $slack]
}
puts "tag_path: worst path out of the tag SRAM"
report_checks -path_delay max -from $tag -fields {slew cap fanout} -digits 1
puts "tag_path: worst path into the tag SRAM"
report_checks -path_delay max -to $tag -fields {slew cap fanout} -digits 1
