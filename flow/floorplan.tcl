proc find_macro { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" && [regexp $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_box { inst } {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc place_at { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set tag_ram     [find_macro {^u_lookup[./]u_tag_ram[./]u_ram$}]
set desc_ram    [find_macro {^u_lookup[./]u_desc_ram[./]u_ram$}]
set bitmap_ram0 [find_macro {^u_dirty[./]u_bitmap_ram0[./]u_ram$}]
set bitmap_ram1 [find_macro {^u_dirty[./]u_bitmap_ram1[./]u_ram$}]
set line_lo     [find_macro {^u_copy[./]u_line_ram_lo[./]u_ram$}]
set line_hi     [find_macro {^u_copy[./]u_line_ram_hi[./]u_ram$}]
set mirror_lo   [find_macro {^u_mirror[./]u_data_ram_lo[./]u_ram$}]
set mirror_hi   [find_macro {^u_mirror[./]u_data_ram_hi[./]u_ram$}]

# every macro has all its pins on the west edge of its master (M4), so R0
# faces the pins west and MY faces them east. Channels are measured between
# macro edges. The rows in them lose MACRO_ROWS_HALO_X on each side, and a
# row shorter than 14 um gets no tap, so a channel is either zero or at
# least 14 um plus both halos. The bitmap pair stays within the width of the
# tag macro, so that the descriptor looks across the lookup channel at the
# tag's pin edge rather than at the back of a register file.
# The lookup channel is held to the narrowest tapped width, and the pair
# channel takes the rest of the core width. At 20 um the pair channel
# overflowed global routing by 770 tracks and more, since it carries the
# pins of four macros, their hold buffers and both read paths to egress.
set row_halo $::env(MACRO_ROWS_HALO_X)
set min_channel [expr { 14.0 + 2 * $row_halo }]
set lookup_channel $min_channel
set bitmap_channel 16.0

# east field: line buffer pair on the south edge, mirror pair above it
set ram_width [ord::dbu_to_microns [[$line_hi getMaster] getWidth]]
set ram_height [ord::dbu_to_microns [[$line_hi getMaster] getHeight]]
set tag_width [ord::dbu_to_microns [[$tag_ram getMaster] getWidth]]
set desc_width [ord::dbu_to_microns [[$desc_ram getMaster] getWidth]]
set pair_channel [expr { $core_x1 - $core_x0 - $tag_width - $lookup_channel - $desc_width - 2 * $ram_width }]
set east_x1 $core_x1
set east_x0 [expr { $east_x1 - 2 * $ram_width - $pair_channel }]

# The mirror pair stands two row halos and one row above the line buffer
# pair. Stacked edge on edge, the lowest pin of each mirror macro met the
# highest pin of the line buffer macro below it, and detailed routing left
# an M4 spacing violation at both (run route_e).
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set pair_gap [expr { 2 * $::env(MACRO_ROWS_HALO_Y) + $row_height }]
set mirror_y0 [expr { $core_y0 + $ram_height + $pair_gap }]
place_at $line_hi [expr { $east_x1 - $ram_width }] $core_y0 R0
place_at $line_lo $east_x0 $core_y0 MY
place_at $mirror_hi [expr { $east_x1 - $ram_width }] $mirror_y0 R0
place_at $mirror_lo $east_x0 $mirror_y0 MY

# west field: tag and descriptor facing the lookup channel, bitmap pair on the tag
# the descriptor stands 20 um from the tag. Where that would leave a gap
# too narrow for tapped rows between its back and the east field, it backs
# onto the east field and the lookup channel takes the width instead.
place_at $tag_ram $core_x0 $core_y0 MY
lassign [macro_box $tag_ram] - - tag_x1 tag_y1

set desc_x0 [expr { $tag_x1 + $lookup_channel }]
if { $east_x0 - ($desc_x0 + $desc_width) < $min_channel } {
  set desc_x0 [expr { $east_x0 - $desc_width }]
}
place_at $desc_ram $desc_x0 $core_y0 R0
lassign [macro_box $desc_ram] desc_x0 - desc_x1 desc_y1

# the register files stand two row halos and one row above the tag. Where a
# row meets the keep-outs of two macros of different width, the row cutter
# keeps the narrower one, and the row would enter the tag's keep-out.
set bitmap_width [ord::dbu_to_microns [[$bitmap_ram0 getMaster] getWidth]]
set bitmap_y0 [expr { $tag_y1 + 2 * $::env(MACRO_ROWS_HALO_Y) + $row_height }]
place_at $bitmap_ram0 $core_x0 $bitmap_y0 MY
place_at $bitmap_ram1 [expr { $core_x0 + $bitmap_width + $bitmap_channel }] $bitmap_y0 R0

# channel widths as placed
lassign [macro_box $line_lo] line_x0
lassign [macro_box $line_hi] line_hi_x0
lassign [macro_box $bitmap_ram0] - - bitmap0_x1 bitmap_y1
lassign [macro_box $bitmap_ram1] bitmap1_x0 - bitmap1_x1
if { $bitmap1_x1 > $tag_x1 } {
  utl::error FLW 903 "the bitmap pair reaches past the tag macro"
}
set channels [dict create \
  lookup [expr { $desc_x0 - $tag_x1 }] \
  bitmap [expr { $bitmap1_x0 - $bitmap0_x1 }] \
  pair [expr { $line_hi_x0 - ([lindex [macro_box $line_lo] 2]) }] \
  middle [expr { $line_x0 - $desc_x1 }]]
dict for {name width} $channels {
  puts [format "channel %-7s %6.2f um" $name $width]
  if { $width > 0.01 && $width < $min_channel - 0.01 } {
    utl::error FLW 902 "channel $name is $width um wide, under $min_channel um"
  }
}

lassign [macro_box $mirror_hi] - - - mirror_y1
set macro_field_top [expr { max($desc_y1, $bitmap_y1, $mirror_y1) }]
puts [format "macro field top at %.2f um, core %.2f x %.2f um" $macro_field_top \
  [expr { $core_x1 - $core_x0 }] [expr { $core_y1 - $core_y0 }]]
