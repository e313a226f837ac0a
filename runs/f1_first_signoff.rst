F1: first full sign-off
=======================

The whole sign-off ran on the routed design of run B1 in 48 minutes, on a working tree that took the RTL change of commit ac5c9d8 while it ran. The
verdict was SIGNOFF FAIL, with 23 checks passed.

::

    FAIL  bench        run/test=reset_pclk: apb: write of 00000200 to 0x050 gave pslverr 1, expected 0
    ERROR coverage     run test=reset_pclk of dmr_node_tb does not pass
    ERROR mutants      with no mutant on, run test=reset_pclk of dmr_node_tb does not pass
    FAIL  rtl          74 of 12498 registers' next states differ from the RTL: u_apb_bridge.held_error, u_regfile.node_x[0] ...
    FAIL  electrical   port_buffers: 208 ports meet logic with no buffer or pad between
    ERROR record       runs/signoff.csv has no row for dmr_node

The bench and the RTL had moved apart: the APB bridge had just begun to
refuse an access held through a ``pclk`` reset, and the bench still
expected it to be served. The bench now follows the specification. The
``rtl`` failure came from a layout older than that RTL change, so the next
run rebuilds from the frozen RTL. Timing repair now buffers every switching
port, as the electrical check asks. The record is written by the next run.

Everything else passed:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (slow corner, ``func``)
     - +15.2 ps
   * - hold slack (fast corner)
     - +6.5 ps
   * - clock latency, skew (sign-off's figures)
     - 190.5 ps, 21.6 ps
   * - clock slew at the registers (typical)
     - 35.8 ps
   * - router violations, DRC markers beyond the stock ones
     - 0, 0
   * - static IR drop
     - 0.9% (6.3 mV)
   * - power on the workload
     - 62.4 mW, 46.8 mW of it in the SRAMs (an estimate: the macro has only a typical view, and the limits assume 3 mW for each)
   * - placed cells
     - 35,385
