Run A1: the array's wires on the reserved tracks
================================================

The tile's own extraction sees the reserved M6 and M7 tracks empty. Once
the array routes over the tile, its wires lie there, at minimum spacing
from block wires on the neighbouring tracks and across block wires on the
other layer. ``make array_wire_report`` measures what that does. It copies
the routed design of the release (run R1, the same layout as F3), puts a
minimum-width wire tied to VSS on each of the 650 reserved M6 and 650
reserved M7 tracks across the whole die, checks that none of the 87,728 M6
and M7 shapes of the design touches one (the closest stand at the minimum
spacing of 0.032 um, the M6 array pins among them), extracts both copies as
the finish stage does, and compares them. It runs in about 50 s. The
stand-in wires are quiet and grounded, so a switching neighbour's Miller
share comes on top and is not modelled.

Result on the release layout
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - bare
     - array wires
     - change
   * - clk insertion, slow, late derate, SRAMs included
     - 271.1 ps
     - 287.5 ps
     - +16.4 ps
   * - clk skew
     - 53.8 ps
     - 51.7 ps
     - -2.0 ps
   * - worst setup slack, slow, ``func``
     - +39.5 ps
     - +5.0 ps
     - -34.5 ps
   * - worst hold slack, fast, ``func``
     - +6.4 ps
     - +6.1 ps
     - -0.3 ps
   * - total net capacitance
     - 79.5 pF
     - 87.5 pF
     - +10%

Nets that reach M7 gain 20.0% of their capacitance, nets that reach M6
11.8%, and nets on M5 and below under 3%. The upper clock nets gain 19.9%.
They never run beside a reserved track: their spacing rule kept all
3,512 um of them two tracks away (0.096 um), so they gain by crossings, not
by side neighbours. Signal wires do run beside the reserved tracks, about
52,600 um on M6 and 33,900 um on M7. The largest setup losses are on the
router's output registers (up to -92 ps, ``u_router.g_output[2]``) and
``scan_out[6]`` (-90 ps); 8,464 of 26,716 setup endpoints moved by more than
5 ps. Every target still holds, setup with 5.0 ps to spare.

Repair with the array's capacitance (not adopted)
-------------------------------------------------

A trial build raised the M6 and M7 capacitance of the global-route estimate
by 40% for setup repair only, and repaired hold with the bare values. Repair
then inserted 142 buffers and resized 5,146 cells (32 and 2,000 before). The
result:

.. list-table::
   :header-rows: 1

   * - figure
     - release, bare
     - release, array wires
     - trial, bare
     - trial, array wires
   * - worst setup slack, slow
     - +39.5 ps
     - +5.0 ps
     - +28.7 ps
     - +17.9 ps
   * - worst hold slack, fast
     - +6.4 ps
     - +6.1 ps
     - +4.4 ps
     - +3.0 ps
   * - clk insertion
     - 271.1 ps
     - 287.5 ps
     - 270.7 ps
     - 287.8 ps

The trial gains 12.9 ps of setup under the array's wires and gives up
10.8 ps of setup on the bare tile and about 2 to 3 ps of hold in both. It
was not adopted for release 1.0, whose layout stays as signed off. The
array's timing must therefore be closed with the array's wires in the
tile's extraction, or with the tile's setup margin of +5.0 ps under a quiet,
fully routed array in mind.

Not run
-------

The seam and port-register figures were not rerun with the stand-in wires.
No switching neighbour was modelled. The trial build was not signed off.
