===================
Integration notes
===================

The array places sixteen ``dmr_node`` tiles as a 4x4 mesh and abuts them
edge to edge. The tile is square, its side is a multiple of 1.28 um, and
every tile is placed in the same orientation (R0), so that mirrored pins,
reserved tracks and power straps line up across every seam.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - edge
     - layer
     - pins
   * - north
     - M5
     - ``proc_n_*`` and the ``mesh_n_*`` link.
   * - east
     - M4
     - ``proc_e_*`` and the ``mesh_e_*`` link.
   * - south
     - M5
     - ``proc_s_*``, the ``mesh_s_*`` link, and in the middle ``clk``,
       ``rst_n``, ``pclk``, ``presetn``, ``apb_*``, ``scan_en``,
       ``scan_in`` and ``scan_out``.
   * - west
     - M4
     - ``proc_w_*`` and the ``mesh_w_*`` link.

Mesh pins of opposite edges are mirror images. Bit *i* of
``mesh_n_out_data`` lies at the x of bit *i* of ``mesh_s_in_data``, and
``mesh_e_out_*`` faces ``mesh_w_in_*`` in the same way, credits included.
An abutted neighbour's link therefore connects by abutment with no wiring.
Every other span on an edge (the processor ports and the south middle) is
kept free on the opposite edge, so no two unrelated pins touch in a seam.

The processor ports and the south middle pins are reached over the tiles on
the reserved tracks. Each of them is planned at a reserved track of its own
with a landing shape (specification, section Pin plan). In the current
layout the east and west processor pins stand at their reserved M6 tracks
without the landings, and the north, south and middle pins are not yet on
reserved M7 tracks, so pin access from the array is open. The floorplan
stage writes the pin order for array integration as a table that gives
every port's edge, layer and position.

Unused links and ports
======================

At the mesh boundary a link has no neighbour. Tie ``mesh_X_in_valid`` and
``mesh_X_out_credit`` low, and ``mesh_X_in_data`` and ``mesh_X_in_side``
low as well to avoid floating inputs. Leave ``mesh_X_out_*`` and
``mesh_X_in_credit`` open. With its credit input low, the output never
sends, and the register file refuses any persistent route towards it once
NODE holds the tile's coordinates. An unused processor port has
``proc_X_req_valid`` tied low and its other inputs tied low.

Clocks and resets
=================

* ``clk`` must reach every tile with the same insertion delay, since links
  close edge to edge. Each tile's own tree has at most 350 ps of insertion
  and 80 ps of skew at the slow corner, and the mesh link budgets leave
  about 130 ps for the offset between neighbours.
* ``pclk`` is asynchronous to ``clk`` and runs at 100 MHz.
* ``rst_n`` must be driven to all sixteen tiles from one source, and a tile
  must never be reset alone. A tile reset while its neighbours run leaves
  the credit counts of its links wrong (specification, section Reset).
  Each tile synchronizes ``rst_n``, so neighbours leave reset up to a cycle
  apart.
* Hold across each seam has no budget in the tile, whose mesh ports are
  constrained with a minimum delay of 0. It must be checked at array level
  with both tiles' clock arrivals.
* Both clocks must run while either reset is asserted, and each reset must
  be held for at least four ``pclk`` cycles.
* Memory contents survive both resets but not scan. Apply both resets after
  scan and before functional use.

Bring-up
========

After reset every router is disabled and returns no credits. Software
writes NODE first, then the persistent routes, then sets CTRL.ENABLE, on
every tile. NODE is refused once a route is enabled, and ENABLE cannot be
cleared except by ``rst_n``. Enable a tile only once its neighbours have
left reset, which holds because all tiles share ``rst_n``.

Abstract
========

The tile's supply pins are on M9, with M8 and M9 straps at a pitch of
5.12 um or less that line up across tiles. It obstructs M6 and M7
over the whole tile except on the reserved tracks, which are every fourth
track counted from the tile origin (indices 0, 4, 8 and so on, 0.256 um
apart). The array may route only on those tracks over the tile, and the
tile itself leaves them empty.
