p3 and p4: placement after the RTL fixes
========================================

The clean-checkout rehearsal of CI at commit 90223ef (run p3) placed the design with the output
FIFO head register, the descriptor release fix, the configuration gate and the lockup flop. The
netlist had 45,810 cells. ``core_clk`` missed at placement::

    core_clk         -64.91       -367.4         11

    u_read.u_cutter.state[3]/QN (SDFHx1_ASAP7_75t_L)        62.09   62.09 v
    _70031_/Y (INVx1_ASAP7_75t_R)                           131.73  230.97 ^   (slew 294 ps, 6 loads)
    _70079_/Y (AND3x1_ASAP7_75t_R)                           99.95  738.19 ^
    u_read.u_cutter.fit[11]/D (SDFHx1_ASAP7_75t_L)                 1012.25 v
    slack (VIOLATED)                                                -64.91

The path is the cutter's one-cycle fit compare, selected by its state. An x1 inverter with a
294 ps slew drives six loads on it, so the loss is in sizing, not in logic depth. The placement
stage ran only ``repair_design``, which fixes slew and capacitance limits but not slack.

Fix: the placement stage now runs ``repair_timing -setup`` with a 10 ps margin after
``repair_design``, with ``scan_en`` held low for the repair so that its port budget does not show
every clock-gate enable as a false miss. Run p4 (``make place``, 8 threads, 8 min 25 s):

.. list-table::
   :header-rows: 1

   * - Figure
     - p3
     - p4
   * - ``core_clk`` func WNS / TNS
     - -64.9 ps / -367.4 ps (11 endpoints)
     - +11.6 ps / 0
   * - ``fabric_clk`` func WNS
     - +1,419 ps
     - +1,407 ps
   * - shift WNS
     - 
     - +4,608 ps
   * - placed cells, area
     - 
     - 45,757, 8,077 um2
   * - utilization
     - 49.19%
     - 49.15%

The repair found eight failing endpoints and resized three cells to a faster threshold voltage.
The shift figure fell from about 7.4 ns to 4.6 ns because the lockup flop on the falling edge of
``core_clk`` leaves half a shift period to the first fabric flop, as intended. Hold was not analysed.

A clean-checkout run of CI at commit f78ad50 (15 min 43 s for the whole test command) placed the
design again with the same +11.58 ps and 49.15%, so the stage repeats exactly at 8 threads.
