r6: release run
===============

r6 is the release run of this round: ``make -k signoff`` from an empty build folder, at 8
threads. It ran from bc87df6 through the detailed route. The routed repair stage was then tried on
its database (run e2), and the run went on from the final stage at 1f7ee79, which reads the
detailed route. No input of the stages up to the detailed route differs between the two commits,
so make kept those stages. The sign-off command (1.6d) ran with ``--record``, and wrote
``runs/signoff.csv``.

Verdict
-------

The command printed::

    OPEN  slack        33 of 36 items passed, 490 s
    SIGNOFF OPEN lse (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, and the slack items that fail stand under their rows in
``signoff/pending``::

    setup/func/SS fail -0.020864 ns (at least 0), u_read.u_base_packer.g_base.buffer_read[1]/QN to m_layer0_tdata[28]_reg/D; 4 of 27742 endpoints miss, by 0.04873 ns in all
    hold/func/FF fail -0.008273 ns (at least 0), scan_in[1] to u_read.u_base_packer.g_base.buffer[564]/SI; 62 of 27733 endpoints miss, by 0.1075 ns in all
    hold/shift/FF fail -0.008273 ns (at least 0), scan_in[1] to u_read.u_base_packer.g_base.buffer[564]/SI; 62 of 27722 endpoints miss, by 0.1075 ns in all

Since there is no SIGNOFF PASS, ``signoff run --release`` was not run and release 1.0 was not
made.

Against r5
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - r5
     - r6
   * - sign-off verdict
     - FAIL, 21 checks pass
     - OPEN, 27 checks pass, only slack open
   * - setup, func, SS
     - -27.8 ps, 5 endpoints
     - -20.9 ps, 4 endpoints
   * - hold, FF
     - -17.5 ps, 39 endpoints in func, 250 in shift
     - -8.3 ps, 62 endpoints in each mode
   * - hold, TT
     - -4.7 ps
     - +4.4 ps
   * - slew of data pins
     - 364 ps at FF, 39 pins over
     - 310.1 ps at FF, none over
   * - port buffers
     - ``scan_in[15]`` unbuffered
     - pass
   * - clock insertion, skew (own check, SS)
     - 321.9 ps, 76.0 ps
     - 327.9 ps, **86.3 ps** (fails the 80 ps limit)
   * - clock-pin slew, port skew (sign-off, worst)
     - 50.4 ps, below 50 ps
     - 48.0 ps, 44.4 ps
   * - hold buffers, tree stage and global route
     - 3,904 and 150
     - 4,276 + 24 and 185 + 12
   * - detailed-route markers after iterations 0 to 4
     - 18,435 / 2,246 / 1,392 / 34 / 0
     - 12,155 / 1,654 / 1,123 / 17 / 0
   * - detailed route, CPU time and elapsed
     - 13 h 15 min, 1 h 47 min
     - 10 h 46 min, 1 h 24 min (5,269 s for the stage)
   * - routed cells, area, SLVT
     - 51,745, 8,919.0 um2, 3.9%
     - 52,248, 8,960.5 um2, 3.9%
   * - power at TT, macros
     - 103.4 mW, 83.8 mW
     - 103.7 mW, 83.8 mW
   * - IR drop (sign-off), VDD / VSS
     - 1.61% / 1.58%
     - 1.69% / 1.58%

The slew repair's 20% margin (a34c781) removed every slew miss, and the scan-in port buffers
(df150c7) passed ``port_buffers``. Hold at TT now passes. The own skew check fails at 86.3 ps between the latest
register (``u_read.u_base_packer.g_base.buffer[442]/CLK``, 327.9 ps) and ``plane_word[972]/CLK``
(241.5 ps). Timing both clock paths on sign-off's SS extraction without derates shows why: the
packer register hangs behind ``g_entry[6].u_gate`` on ``clkbuf_leaf_67`` (four stock levels below
the trunk) with a buffer after the gate, 268.3 ps from the pin, while the plane-word register
hangs behind ``u_plane_lane[15].u_lane_gate`` on ``clock_lift_18`` (second level) with a trim
buffer, 202.1 ps. The clock-pin slew repair's buffers are on neither path. It was not repaired.

Worst paths
-----------

Setup, ``core_clk``, func, SS. The launch clock passes two ``clock_trim`` buffers (BUFx4, 59 ps)
after its leaf buffer, and the capture register sits behind a clock gate, so the launch is 47 ps
later than the capture, and the read pointer drives 87 loads through placement buffers::

    Startpoint: u_read.u_base_packer.g_base.buffer_read[1]
    Endpoint: m_layer0_tdata[28]_reg
         1    0.7120    0.0127    0.0320    0.2699 ^ clock_trim_166573/Y (BUFx4_ASAP7_75t_SL)
         5    3.8155    0.0178    0.0267    0.2967 ^ clock_trim_176574/Y (BUFx4_ASAP7_75t_SL)
         3    6.2468    0.0722    0.0930    0.3899 v u_read.u_base_packer.g_base.buffer_read[1]/QN (SDFHx1_ASAP7_75t_L)
        30   45.0327    0.0703    0.0449    0.4348 v place5497/Y (BUFx6f_ASAP7_75t_SL)
        19   21.2292    0.0932    0.1085    0.5433 v _45189_/Y (OR2x2_ASAP7_75t_SL)
        43   38.4931    0.0870    0.0751    0.6184 v place5349/Y (BUFx5_ASAP7_75t_L)
        70   62.3942    0.0660    0.1046    0.7229 v place5348/Y (BUFx10_ASAP7_75t_L)
                        0.0135    0.0013    1.2499 ^ m_layer0_tdata[28]_reg/CLK (SDFHx1_ASAP7_75t_L)
                                           -0.0209   slack (VIOLATED)

Hold, ``core_clk``, FF, both modes. The ``scan_in`` input delay counts from a register of the
size table, whose clock arrives at 172.7 ps, and the SI pin's register arrives some 45 ps later::

    Startpoint: scan_in[1] (input port clocked by core_clk)
    Endpoint: u_read.u_base_packer.g_base.buffer[564]
                        0.0056    0.0006    0.1727 ^ size_row_data[146]/CLK (SDFHx1_ASAP7_75t_L)
         1    0.4907    0.0047    0.0114    0.1853 v hold8121/Y (BUFx2_ASAP7_75t_R)
         1    3.8126    0.0129    0.0126    0.1979 v scan_in_buffer_1/Y (BUFx2_ASAP7_75t_L)
         1    7.3920    0.0248    0.0227    0.2206 v hold8122/Y (BUFx2_ASAP7_75t_R)
                        0.0298    0.0055    0.2261 v u_read.u_base_packer.g_base.buffer[564]/SI (SDFHx1_ASAP7_75t_L)

``fabric_clk`` meets setup and hold in both modes (sign-off's slack check lists no
``fabric_clk`` miss).

Own checks
----------

Every own check of ``make -k signoff`` ran on r6's final database, with sign-off's extraction where
it needs one. The lines as printed::

    audit_cells: PASS no banned instances in 7 inputs
    check_floorplan: PASS
    PASS utilization: 51.15 % (band 51 to 53 %)
    PASS scan: 16 chains of 814 to 815 flops (0.12 %), 16 synchronizer flops outside
    check_slvt: PASS SLVT share at most 3.9 % in 1 inputs, limit 32 %
    PASS insertion: 327.9 ps within the 350 ps limit
    FAIL skew: 86.3 ps over the 80 ps limit
    check_clock: FAIL 1 of 4 items
    test-checks: 9 passed, 0 failed
    scan_shift: PASS 16 chains shift 814 to 815 cycles with the expected polarity and no unknown at scan_out (1694 cycles, seed 1)
    check_chain_order: PASS 16 chains in the order of build/lse/cts/scan_chains.txt
    scan_skew: PASS 7 items at a fabric_clk skew of +-4500 ps
    PASS setup -4500 ps: worst 221.5 ps, scan_lockup_15/QN -> u_ahb_regs.phase_register[3]/SI
    PASS hold +4500 ps: worst 543.7 ps, scan_lockup_15/QN -> u_ahb_regs.phase_register[3]/SI
    ir_drop: PASS VDD worst drop 11.03 mV (1.58% of 0.700 V, limit 3%) at PHY_EDGE_ROW_595_2_Left_1223 (19.1700, 162.2700)
    ir_drop: PASS VSS worst drop 10.19 mV (1.46% of 0.700 V, limit 3%) at FILLER_596_326 (19.2780, 162.5400)
    reset_xcheck: PASS no unknown control output after minimum-length resets and traffic
    abstract_check: PASS every port and clock within 5 ps at SS, FF

``make views`` built every view (LEF with 572 signal pins and VDD and VSS on M9, netlist, SPEF
and Liberty at SS, TT and FF, SDC per mode, pin table), and the doc/integration.rst tables are
generated from them (``make integration-tables RUN_NAME=r6``). Each self-test case (bypassed
chain element, swapped chain file, 6,000 ps shift skew, corner feed, swapped abstract corners)
failed as it must. The IR stand-in reports 75 nets without parasitics in sign-off's TT
extraction, which was not followed up; sign-off's own IR check, which is the one that signs off,
read 1.69% on VDD.

Not run or not checked
----------------------

- The routed repair of setup and hold (run e2) is not in r6's final database.
- The 86.3 ps skew was traced to the two branches above but not repaired.
