# clock tree edits shared by the tree stage and the routed-database ECO

# A clock cell ahead of some loads of one net, made in the database: the
# cell takes the loads' net at its input and drives them on a new net.
# insert_buffer -load_pins without -buffer_name stopped with signal 11 in
# makeNewInstName here; cells made in the database like the macros' buffers
# gave the same arrivals on clean_b's placement.
proc clock_cell_before { iterms master name x y } {
  set block [ord::get_db_block]
  set net [[lindex $iterms 0] getNet]
  set cell [odb::dbInst_create $block $master $name]
  set cell_net [odb::dbNet_create $block ${name}_net]
  $cell_net setSigType CLOCK
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm disconnect
  }
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $cell_net
  foreach iterm $iterms {
    $iterm connect $cell_net
  }
  return $cell
}

# the same, by names, as the routed clock balance writes its edits
proc clock_insert_before { pins master name x y } {
  set block [ord::get_db_block]
  set iterms {}
  foreach pin $pins {
    regexp {^(.*)/([^/]+)$} $pin - inst_name mterm
    lappend iterms [[$block findInst $inst_name] findITerm $mterm]
  }
  clock_cell_before $iterms [[ord::get_db] findMaster $master] $name \
    [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}

# a clock buffer taken out: its loads move to its input net
proc clock_remove_cell { name } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [$inst findITerm A]
  set input_net [$input getNet]
  set output_net [[$inst getFirstOutput] getNet]
  $input disconnect
  foreach iterm [$output_net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# a clock cell's input moved to another tree net
proc clock_move_input { name mterm net_name } {
  set block [ord::get_db_block]
  set iterm [[$block findInst $name] findITerm $mterm]
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
}
