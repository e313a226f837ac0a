Run F5: first sign-off of the loaded-view layout, own check failed
==================================================================

A clean clone of commit f9d922c was built with
``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=4`` (31 minutes). It
holds every change of run T1 that was kept: the clock port buffer, the
shields, the long nets on M2 to M5, the routed repair with its ``shift``
pass and the array repair. The routed DEF is byte for byte that of trial
X12.

Sign-off passed, and one own check did not:

::

    PASS  slack        42 of 42 items passed, 284 s
    PASS  drc          3 of 3 items passed, 723 s
    PASS  ir           2 of 2 items passed, 781 s
    SIGNOFF PASS dmr_node: 29 passed; not applicable: frozen, antenna, levels, faults, record
    padding: 7629 cells with 6 or more signal pins, 100 sides short of 1 site
      _39552_ right side 0.000 um from hold9595
    layer report: FAIL (100 unpadded sides)
    array wire geometry: PASS
    array wire timing: PASS (9 targets met, 1 missed and listed as pending)

Sign-off's own figures: setup +30.4 ps (``func``, SS), hold +7.1 ps
(``shift``, FF), ``clk`` latency 263.3 ps and skew 34.0 ps, 37,016 placed
cells, static drop 0.89%.

Cause and fix
-------------

The padding of one site beside each cell with six or more signal pins is
set by every stage that legalises. The two repair stages after routing did
not set it, so the hold buffers of the routed repair were put against 100
sides of such cells. Both stages now set the padding before they legalise
(commit 1ee9b8b). A rebuild from the routed repair on gave 0 sides short,
with the loaded view's figures within 0.5 ps of those above (switching
setup -3.4 ps, seam hold margin +15.2 ps against +15.7 ps). The padding had
not been checked in the trials of run T1.

Not run
-------

The release bars and the planted faults were not run, since the record
run takes neither. The runs/signoff.csv that F5 wrote was not committed.
