k1: shift across the clock boundary at the allowed skew
=======================================================

``make test-scan-skew`` (``scripts/scan_skew.tcl``) timed shift mode on the r3 final database with
sign-off's extraction, setup at SS and hold at FF, and ``fabric_clk``'s source latency moved by
the specification's allowed skew between the two clock pins, +4.5 ns and -4.5 ns. It ran at
commit 0aabdad's script on 2 threads (2.4 GB).

The only shift path between the clocks is the lockup flop of chain 15 into the first flop of the
fabric segment. No scan path runs from ``fabric_clk`` to ``core_clk``::

    +4500   core_clk -> fabric_clk   setup       1     9156.4  scan_lockup_15/QN -> u_ahb_regs.phase_register[2]/SI
    +4500   core_clk -> fabric_clk   hold        1      576.8  scan_lockup_15/QN -> u_ahb_regs.phase_register[2]/SI
    -4500   core_clk -> fabric_clk   setup       1      156.4  scan_lockup_15/QN -> u_ahb_regs.phase_register[2]/SI
    -4500   core_clk -> fabric_clk   hold        1     9576.8  scan_lockup_15/QN -> u_ahb_regs.phase_register[2]/SI
    scan_skew: PASS 7 items at a fabric_clk skew of +-4500 ps

.. list-table::
   :header-rows: 1

   * - ``fabric_clk`` skew
     - Setup
     - Hold
   * - +4.5 ns (late)
     - +9,156.4 ps
     - +576.8 ps
   * - -4.5 ns (early)
     - +156.4 ps
     - +9,576.8 ps
   * - 6 ns, the failing case
     - -1,343.6 ps (early)
     - -923.2 ps (late)

The setup margin with ``fabric_clk`` early is small because the lockup flop's clock pin arrives
at 452.8 ps on r3's older tree, against the 350 ps that the specification's derivation assumes.

Not judged: paths into D and SE pins between the clocks. Shift captures only SI, so they do no
harm in shift, but at 4.5 ns of skew they would lose hold (-4,481.7 ps from
``u_stat_cdc.snapshot[63]`` to ``counter_copy[63]/D`` and -4,493.1 ps the other way). They are the
qualified and synchronized crossings of functional mode, which a capture cycle at this skew does
not judge either. The check prints them and does not count them.
