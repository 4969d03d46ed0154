Die outline for the reshaped slices
===================================

The slice is now 77.76 x 138.24 um, narrower and taller at about the same area (10,750 um2
against 10,791 um2), so that the row of four slices and control above it come out near 2:1.
The die is computed by ``flow/nidd_vrf/floorplan.tcl`` from the partitions' abstracts and is
printed in the top's floorplan log. The figures below come from a floorplan and placement of
the top on views of the re-placed slice (``make early-abstract-vrf_slice``) and the placed
control partition.

.. list-table::
   :header-rows: 1

   * - Part
     - Width (um)
     - Height (um)
     - How it is set
   * - ``vrf_slice``, four in a row
     - 77.760
     - 138.24
     - the slice's outline
   * - ``vrf_ctrl``
     - 216.000
     - 14.85
     - control's outline, at north centre
   * - gaps between slices
     - 2.592
     -
     - three, on the site and track grid
   * - south strip
     -
     - 4.32
     - pin band of 0.54 um and 12 rows of port buffers
   * - channel between slices and control
     -
     - 4.32
     - top logic, repeaters and the H-tree branches
   * - north strip
     -
     - 2.43
     - 2.16 planned, rounded up to the 0.54 um grid of the die
   * - edge margins, east and west
     - 1.728 each
     -
     -
   * - die
     - 322.272
     - 164.16
     - 52,904 um2, aspect 1.96:1

The width is set by the slice row (4 x 77.76 + 3 x 2.592 + 2 x 1.728 um) and the height by the
south strip, a slice, the channel, control and the north strip. Control's corner stands on the
2.16 um step of the partitions, which puts it at 146.88 um. The die is 596 um2 under the
goal of 53,500 um2 (``die_area_um2``), and its aspect lies inside 1.9 to 2.1.

The partitions cover 46,206 um2 (87.3% of the die). The other 6,698 um2 hold 308 um2 of
synthesized top logic, the port buffers, the repeaters and the strips and flanks. The flanks
beside control are 53.14 um wide each, 13.8 um less than before.

The south strip grew from 2.16 um to 4.32 um to give the port buffers rows between the pins and
the slices. Its rows start 0.54 um above the south edge and stop 0.54 um below the slices. In
the placement run its 12 rows, 320.5 um long, held 2,226 cells (the port buffers of the south
ports and the repeaters behind them) in 612 um of row, 16% of their length. The same 0.54 um
keeps every row one row clear of the grid's halo around a partition, so that the top's M5
straps reach both rails of that row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Now
   * - die
     - 349.92 x 151.20 um
     - 322.272 x 164.16 um
   * - area
     - 52,908 um2
     - 52,904 um2
   * - aspect
     - 2.31:1
     - 1.96:1
   * - channel, slices to control
     - 4.32 um
     - 4.32 um
   * - gaps between slices
     - 2.592 um
     - 2.592 um
   * - south strip
     - 2.16 um, pins only
     - 4.32 um, 12 rows

The outline is not yet checked by a sign-off run. The partitions' own runs on the new outline
come first.
