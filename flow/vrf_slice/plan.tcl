source [file join $::env(REPO_DIR) flow common grid.tcl]

# MACRO COLUMNS
# Two rows of four macros. Each row holds banks 0 to 3 from west to east in back-to-back
# pairs (bank 0 with 1, bank 2 with 3), so every macro's pin edge faces a logic channel:
# bank 0 the west channel, banks 1 and 2 the centre channel, bank 3 the east channel.
# The side channels are kept near 7.5 um, enough for the pins' hold buffers, and the
# centre channel, which serves two pin edges and holds most of the slots, takes the rest.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set macro_master [[ord::get_db] findMaster fakeregfile_128x64]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]
set site 0.054
set pair_gap [expr {ceil($macro_width / $site) * $site - $macro_width}]
set pair_width [expr {2 * $macro_width + $pair_gap}]
set side_channel 7.5

# A macro is 8.36 um wide and the M5 strap pairs repeat every 5.4 um, so it is crossed by
# one or two pairs depending on where it starts. With one pair a macro had about a quarter
# more drop. Each macro pair therefore starts less than a site west of a strap pair, so
# that both of its macros are crossed by two. Strap pairs start half a strap west of the
# grid's offset.
set strap_starts {}
set strap [expr {$core_x0 + $::strap_offset - $::strap_width / 2}]
while {$strap < $core_x1} {
  lappend strap_starts [expr {$core_x0 + floor(($strap - $core_x0) / $site) * $site}]
  set strap [expr {$strap + $::strap_pitch}]
}
foreach start $strap_starts {
  if {$start - $core_x0 >= $side_channel} {
    set bank_x(0) $start
    break
  }
}
foreach start [lreverse $strap_starts] {
  if {$core_x1 - $start - $pair_width >= $side_channel} {
    set bank_x(2) $start
    break
  }
}
set bank_x(1) [expr {$bank_x(0) + $macro_width + $pair_gap}]
set bank_x(3) [expr {$bank_x(2) + $macro_width + $pair_gap}]
set bank_orient(0) R0
set bank_orient(1) MY
set bank_orient(2) R0
set bank_orient(3) MY

# MACRO ROWS
# The rows follow the data flow from north to south. Read enables and rows enter at the
# north pins, so both rows sit against the north edge, with a 4 um band above them for the
# read tags and the select registers. Read data leaves each macro at the south end of its
# pin edge (rdata_out, the lowest 9 um), so the collector slots and the crossbar fill the
# channels and the band below the rows (about 55 um), and the dispatch queue and the write
# register sit along the south pins, beside the operand outputs and the write data.
#
# The north row holds threads 0-1 (low), the south row threads 2-3 (high). Row origins
# sit on a multiple of 2.16 um, where both the cell rows (0.27 um) and the M4 tracks of
# the macro pins (0.048 um) line up. The macros block M2 to M4, so the 8.64 um gap between
# the rows carries the crossbar's east-west wiring.
set row_grid 2.16
set north_band 4.0
set row_gap 8.64
set row_y(low) [expr {floor(($core_y1 - $north_band - $macro_height) / $row_grid) * $row_grid}]
set row_y(high) [expr {floor(($row_y(low) - $row_gap - $macro_height) / $row_grid) * $row_grid}]
