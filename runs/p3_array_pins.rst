Run P3: array pins across their reserved tracks
===============================================

Before this run the east and west processor pins were M4 pins beside their
reserved M6 tracks, and the north, south and middle pins were M5 pins at
0.192 um, so that only about one in four lined up with a reserved M7 track.
An earlier attempt at separate M5 and M6 landing shapes had been dropped,
because the router's wiring check counted them as unconnected pin pieces.
The floorplan script now draws each array pin as one shape across its own
reserved track on the layer below it (commit 895857e): vertical M5 pins on
east and west, horizontal M6 pins on the free M6 track nearest the north
and south edges, 0.16 um long and one reserved track (0.256 um) apart. The
layout was built to GDS in a folder of its own from that floorplan.

First routing trial
-------------------

With the pins on the outermost M5 track, detailed routing reported 286
faults outside the die, because the default via's metal reaches 0.023 um
past the pin. Each pin now takes the track nearest the edge on which the
via stays inside the die, so the array pins stop 0.032 um (north) to
0.064 um (south, where track 0 is reserved) short of the edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (layout of F2's scripts)
     - after
   * - north and south pin span
     - 31.93 to 135.04 um (103.1 um)
     - 19.45 to 147.61 um (128.2 um)
   * - east and west pin span
     - 102.0 um
     - 31.98 to 134.03 um (102.05 um)
   * - array pins on a reserved track of their own
     - east and west beside it, most others not
     - 674 of 674
   * - global route overflow
     - 7 edges over by one track
     - 9 edges over by one track, all inside x 68 to 104 um, y 60 to 80 um
   * - worst ``proc`` port setup slack at global route (in / out)
     - ``proc_n`` +149.5 / +123.9 ps
     - ``proc_n`` +172.9 / +96.3 ps, ``proc_w`` +212.2 / +98.4 ps
   * - setup / hold slack after routing, extracted
     - +28.7 / +6.3 ps
     - +39.5 / +6.4 ps
   * - router violations, DRC (sign-off ``routing`` and ``drc`` only)
     - 0, 0
     - 0, 0
   * - shapes on reserved M6 and M7 tracks
     - 0
     - 0 of 87,340

The worst output paths after the change run from the central reset gate
register to ``proc_n_req_ready`` and ``proc_w_req_ready``, the same class as
before. They move with the placement and keep at least +96 ps of slack against
the 400 ps output budget.

The floorplan check gained three rows: an array pin must leave room for the
via from the reserved track above it, no two array pins share a track, and
no pin lies on a reserved track of its own layer. It was seen to fail on
copies of the placed design with ``proc_n_req_valid`` moved by one M7 pitch,
``proc_e_req_valid`` moved by one reserved track, ``clk`` moved onto
reserved M6 track 0, and the track patterns removed.

Not checked: no array-level route reached the pins. The via fit rests on
geometry (the default M5-M6 and M6-M7 vias inside a 0.16 um pin). The south
M6 pins stand at exactly the minimum spacing (0.032 um) from reserved M6
track 0, where the array's wire will run.
