# route bookkeeping shared by the routed-database ECOs

# a net's route guides: layer, via layer, box, congestion and terminal flags
proc net_guides { net } {
  set entries {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    lappend entries [list [[$guide getLayer] getName] \
      [expr { $via_layer == "NULL" ? "" : [$via_layer getName] }] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm]]
  }
  return [lsort $entries]
}

# gives a net back the guides that net_guides recorded
proc restore_guides { net entries } {
  set tech [[ord::get_db] getTech]
  $net clearGuides
  foreach entry $entries {
    lassign $entry layer via_layer x_min y_min x_max y_max congested to_term
    set via [expr { $via_layer == "" ? "NULL" : [$tech findLayer $via_layer] }]
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via \
      [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
    $guide setIsConnectedToTerm $to_term
  }
}

proc add_cell_nets { reroute_name inst } {
  upvar $reroute_name reroute
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set reroute [$net getName] 1
    }
  }
}

# nets, other than those in skip, whose M1 or M2 wires or vias overlap one
# of the cells; the cells are binned at 5 um so that each shape meets only
# the cells near it
proc crossing_nets { block cells skip } {
  set bin [ord::microns_to_dbu 5.0]
  set cell_bins [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    for { set i [expr { [$box xMin] / $bin }] } { $i <= [$box xMax] / $bin } { incr i } {
      for { set j [expr { [$box yMin] / $bin }] } { $j <= [$box yMax] / $bin } { incr j } {
        dict lappend cell_bins $i,$j [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set found {}
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire == "NULL" || [dict exists $skip [$net getName]] } {
      continue
    }
    set crossing 0
    $path_itr begin $wire
    while { !$crossing && [$path_itr getNextPath $path] } {
      while { !$crossing && [$path_itr getNextShape $path_shape] } {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if { $layer ni {M1 M2} } {
          continue
        }
        set box [$shape getBox]
        set x_min [$box xMin]
        set y_min [$box yMin]
        set x_max [$box xMax]
        set y_max [$box yMax]
        for { set i [expr { $x_min / $bin }] } { !$crossing && $i <= $x_max / $bin } { incr i } {
          for { set j [expr { $y_min / $bin }] } { !$crossing && $j <= $y_max / $bin } { incr j } {
            if { ![dict exists $cell_bins $i,$j] } {
              continue
            }
            foreach cell [dict get $cell_bins $i,$j] {
              lassign $cell cx_min cy_min cx_max cy_max
              if { $x_min < $cx_max && $x_max > $cx_min && $y_min < $cy_max && $y_max > $cy_min } {
                set crossing 1
                break
              }
            }
          }
        }
      }
    }
    if { $crossing } {
      lappend found [$net getName]
    }
  }
  return $found
}

# Detailed routing of the nets without wires, with every wired net kept.
# The track assignment works on the guides of every net, wires or not,
# and with all guides kept its first routing pass left 5,809 violations
# for 127 hold cells (run hold_eco_a). The wired nets lose their guides for
# this routing, so that the router sees only their wires, and get them
# back after it.
# The router reads the wires of the clock nets that have the tree's
# non-default rule (double spacing) as if it had drawn them, and with the
# rule in place it marked 179 spacing violations between their pin vias
# and the supply rails all over the block, which it could not mend
# without their guides (run hold_eco_b). The rule is taken off every net
# for this routing and put back after it; the new nets have none.
proc route_unwired_nets { block drc_report label } {
  set kept_guides [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }
    dict set kept_guides [$net getName] [net_guides $net]
    $net clearGuides
  }
  puts "$label: [dict size $kept_guides] wired nets without guides for the routing"
  set rules [dict create]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule != "NULL" } {
      dict set rules [$net getName] $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "$label: the non-default rule taken off [dict size $rules] nets for the routing"
  # The router can stop on a pin that it finds without an access point
  # (DRT-1231), on a net that the ECO had not changed: the final report's
  # hold ECO of the release build stopped so at a scan input, four
  # minutes into its first routing. The wired signal nets of that pin's
  # cell and those whose M1 or M2 shapes cross it then lose their wires,
  # get their guides back, and the routing starts again, three times at
  # most; clock nets lose theirs only when the same pin stops it twice.
  set tries 0
  set stopped_pins {}
  while { 1 } {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $drc_report -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if { !$failed } {
      break
    }
    if { $tries >= 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin] } {
      error $message
    }
    incr tries
    regexp {^(.*)/([^/]+)$} $pin - inst_name -
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      error "$label: the router stopped on $pin, whose cell is not in the database"
    }
    set with_clocks [expr { [lsearch -exact $stopped_pins $pin] >= 0 }]
    lappend stopped_pins $pin
    set names [dict create]
    add_cell_nets names $inst
    foreach name [crossing_nets $block [list $inst] [dict create]] {
      dict set names $name 1
    }
    set freed 0
    foreach name [dict keys $names] {
      set net [$block findNet $name]
      if { $net == "NULL" || [$net getWire] == "NULL" || ![dict exists $kept_guides $name]
           || (!$with_clocks && [$net getSigType] == "CLOCK") } {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      restore_guides $net [dict get $kept_guides $name]
      dict unset kept_guides $name
      incr freed
    }
    if { $freed == 0 && $with_clocks } {
      error "$label: the router stopped twice on $pin, and no wired net of its cell or across it is left"
    }
    puts "$label: the router stopped on $pin without an access point (DRT-1231);\
      $freed wired nets of its cell or across it are routed again, try [expr { $tries + 1 }]"
  }
  set violations [detailed_route_num_drvs]
  dict for {name entries} $kept_guides {
    restore_guides [$block findNet $name] $entries
  }
  dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
  }
  return $violations
}
