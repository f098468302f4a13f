r3: first routed database and full sign-off run
===============================================

The placement of p4 was taken to a routed database and GDS, and ``signoff run`` was run on it in
full. The clock tree and global route come from commit 633f267 with ``ROUTE_ADJUSTMENT`` set to
0.25 on every layer (the default since 2b8e394), the detailed route from the same commit's
``flow/route.tcl``, and fill and stream from commit 2b8e394 with ``FINAL_FROM=build/lse/route``.
Its clock tree is the older one, which c2 has since replaced. The routed repair stage was
written during this run and was tried on it afterwards (run e1).

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After global route and repair
   * - ``core_clk`` setup, func, SS
     - +2.0 ps
     - -24.5 ps before repair, -5.9 ps after (20 endpoints, TNS -51.6 ps)
   * - ``core_clk`` hold, FF
     - +0.6 ps
     - -9.3 ps before repair, -1.3 ps after (1 endpoint)
   * - ``fabric_clk`` setup, func, SS
     - +1,408 ps
     - +1,395 ps
   * - insertion, latest / mean, skew, SS
     - 493.9 / 419.4 ps, 102.0 ps
     -
   * - overflow, usage of M2 / M3 / M4
     -
     - 0, 33.2% / 30.5% / 29.5%
   * - cells, area, SLVT
     - 55,486, 9,172.9 um2, 5.1%
     - 56,298, 9,232.6 um2, 5.0%

Detailed route
--------------

At 8 threads the router took 29.5, 42.1, 28.6 and 15.5 minutes for its first four iterations,
with 20,587, 3,137, 1,764 and 42 violations after them, and 7 after the fifth. The last three
stayed through the remaining iterations to the limit of 64 (2 h 21 min in all, 28.7 GB peak).
The first iterations were slower while other runs shared the machine.

They are ``Rect Only`` markers on M5 on ``core_clk`` at its pin, where the trunk's double-width
rule makes jogs that are not plain rectangles, and three more on the trunk's first net on M4
were mended on the way::

    violation type: Rect Only
        srcs: net:core_clk
        bbox = (2.1120, 0.1600) - (2.1360, 0.2080) on Layer M5

The routed repair stage now takes the rule off every net that the router leaves with a
violation and routes it again.

Finish and stream
-----------------

Fill placed 716,897 filler cells. The GDS streamed with every LEF found, and the audit found no
banned instance in any checkpoint (synthesis, placement DEF, clock tree, global and detailed
route databases, final netlist and GDS). The own checks on the final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check_floorplan.tcl`` on the final database
     - PASS: core 257.58 x 171.72 um (3:2), utilization 51.76%, macros, keep-outs, pins, 16
       chains of 814 to 815 flops (0.12%), routing layers
   * - ``check_slvt.py``
     - PASS: 5.0% SLVT
   * - ``check_clock.tcl`` on sign-off's SS extraction
     - FAIL: insertion 460.2 ps (limit 350), skew 96.3 ps (limit 80)
   * - ``make test-scan-shift``
     - PASS: the bypassed chain fails, then all 16 chains shift 814 to 815 cycles with the
       expected polarity and no unknown bit
   * - ``audit_cells.py``
     - PASS: 0 banned instances in 7 checkpoints
   * - ``ir_drop.tcl`` with sign-off's TT extraction and activity
     - PASS: VDD 11.77 mV (1.68%) near the north edge at (190.3, 155.3) um, VSS 10.15 mV (1.45%)
       at plane macro 4; 51.74 mW in all at TT with 1.8 mW for each SRAM; 74 nets had no
       parasitics

Sign-off
--------

``signoff run signoff/lse.toml --record`` (1.6d, 8 jobs, 19 minutes) on the final database and
GDS gave SIGNOFF FAIL: 20 checks passed, 8 failed, 6 not applicable::

    N    /    A                   r    e    b    u    i    l    t                                  n    o         [    [    r    e    b    u    i    l    t    ]    ]         v    i    e    w         i    s         l    i    s    t    e    d    
    N    /    A                   f    r    o    z    e    n                                       t    h    e         c    o    n    f    i    g    u    r    a    t    i    o    n         f    r    e    e    z    e    s         n    o    t    h    i    n    g    
    P    A    S    S              l    o    c    k                                                 2         o    f         2         i    t    e    m    s         p    a    s    s    e    d    ,         0         s    
    P    A    S    S              d    e    s    i    g    n                                       1    4         o    f         1    4         i    t    e    m    s         p    a    s    s    e    d    ,         1         s    
    P    A    S    S              s    i    z    e                                                 2         o    f         2         i    t    e    m    s         p    a    s    s    e    d    ,         2    4         s    
    P    A    S    S              s    t    r    u    c    t    u    r    e                        7         o    f         7         i    t    e    m    s         p    a    s    s    e    d    ,         2    5         s    
    N    /    A                   a    n    t    e    n    n    a                                  t    h    e         k    i    t         h    a    s         n    o         a    n    t    e    n    n    a         r    u    l    e    s    
    P    A    S    S              p    l    a    c    e    m    e    n    t                        4         o    f         4         i    t    e    m    s         p    a    s    s    e    d    ,         1    5    2         s    
    P    A    S    S              e    q    u    i    v                                            6         o    f         6         i    t    e    m    s         p    a    s    s    e    d    ,         1    7    0         s    
    P    A    S    S              c    o    v    e    r    a    g    e                             3         o    f         3         i    t    e    m    s         p    a    s    s    e    d    ,         1    7    0         s    
    P    A    S    S              g    r    i    d                                                 7         o    f         7         i    t    e    m    s         p    a    s    s    e    d    ,         2    6    8         s    
    P    A    S    S              b    e    n    c    h                                            1    6         o    f         1    6         i    t    e    m    s         p    a    s    s    e    d    ,         2    9    8         s    
    P    A    S    S              c    r    o    s    s    i    n    g    s                        7         o    f         7         i    t    e    m    s         p    a    s    s    e    d    ,         3    0    3         s    
    P    A    S    S              l    v    s                                                      7         o    f         7         i    t    e    m    s         p    a    s    s    e    d    ,         4    4    6         s    
    P    A    S    S              r    t    l                                                      6         o    f         6         i    t    e    m    s         p    a    s    s    e    d    ,         4    9    6         s    
    F    A    I    L              p    a    r    a    s    i    t    i    c    s                   0         o    f         3         i    t    e    m    s         p    a    s    s    e    d    ,         5    2    9         s    
    F    A    I    L              e    l    e    c    t    r    i    c    a    l                   7         o    f         1    3         i    t    e    m    s         p    a    s    s    e    d    ,         5    2    9         s    
    F    A    I    L              s    l    a    c    k                                            2    9         o    f         3    6         i    t    e    m    s         p    a    s    s    e    d    ,         5    3    0         s    
    P    A    S    S              c    o    r    n    e    r    s                                  1    1         o    f         1    1         i    t    e    m    s         p    a    s    s    e    d    ,         5    3    0         s    
    E    R    R    O    R         p    o    w    e    r                                            0         o    f         1         i    t    e    m    s         p    a    s    s    e    d    ,         5    3    9         s    
    E    R    R    O    R         i    r                                                           0         o    f         1         i    t    e    m    s         p    a    s    s    e    d    ,         5    3    9         s    
    P    A    S    S              m    a    c    r    o    s                                       1    1         o    f         1    1         i    t    e    m    s         p    a    s    s    e    d    ,         6    8    4         s    
    P    A    S    S              g    a    t    e    s    i    m                                  2    4         o    f         2    4         i    t    e    m    s         p    a    s    s    e    d    ,         7    1    6         s    
    P    A    S    S              c    o    n    s    t    r    a    i    n    e    d              1    9         o    f         1    9         i    t    e    m    s         p    a    s    s    e    d    ,         8    5    7         s    
    P    A    S    S              e    x    c    e    p    t    i    o    n    s                   3         o    f         3         i    t    e    m    s         p    a    s    s    e    d    ,         8    5    7         s    
    F    A    I    L              c    l    o    c    k    s                                       1    1         o    f         1    6         i    t    e    m    s         p    a    s    s    e    d    ,         8    5    7         s    
    P    A    S    S              s    d    c                                                      2    1         o    f         2    1         i    t    e    m    s         p    a    s    s    e    d    ,         8    5    8         s    
    F    A    I    L              d    r    c                                                      3         o    f         4         i    t    e    m    s         p    a    s    s    e    d    ,         1    0    5    2         s    
    F    A    I    L              r    o    u    t    i    n    g                                  5         o    f         6         i    t    e    m    s         p    a    s    s    e    d    ,         1    1    3    2         s    
    P    A    S    S              m    u    t    a    n    t    s                                  2         o    f         2         i    t    e    m    s         p    a    s    s    e    d    ,         1    1    5    6         s    
    N    /    A                   l    e    v    e    l    s                                       n    o         m    a    c    r    o         i    s         a         h    a    r    d    e    n    e    d         b    l    o    c    k         w    i    t    h         a         g    d    s         a    n    d         n    o         n    e    t    l    i    s    t    
    P    A    S    S              g    o    a    l    s                                            1         o    f         1         i    t    e    m    s         p    a    s    s    e    d    ,         0         s    
    N    /    A                   f    a    u    l    t    s                                       n    o         [    [    f    a    u    l    t    ]    ]         i    s         l    i    s    t    e    d         f    o    r         t    h    i    s         r    u    n    
    N    /    A                   r    e    c    o    r    d                                       1    6         f    i    g    u    r    e    s         w    e    r    e         w    r    i    t    t    e    n         t    o         r    u    n    s    /    s    i    g    n    o    f    f    .    c    s    v    ,         n    o    t         c    o    m    p    a    r    e    d    
    S    I    G    N    O    F    F         F    A    I    L         l    s    e         (    n    o    t         s    i    g    n    e    d         o    f    f    )    :         2    0         p    a    s    s    e    d    ;         f    a    i    l    e    d    :         r    o    u    t    i    n    g    ,         p    o    w    e    r    ,         i    r    ,         d    r    c    ,         p    a    r    a    s    i    t    i    c    s    ,         s    l    a    c    k    ,         c    l    o    c    k    s    ,         e    l    e    c    t    r    i    c    a    l    ;         n    o    t         a    p    p    l    i    c    a    b    l    e    :         f    r    o    z    e    n    ,         a    n    t    e    n    n    a    ,         r    e    b    u    i    l    t    ,         l    e    v    e    l    s    ,         f    a    u    l    t    s    ,         r    e    c    o    r    d    

The main figures went to ``runs/signoff.csv``. Every failing item is in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup, func
     - -40.7 ps (73 endpoints, TNS -940 ps)
     - +115.6 ps
     - +164.9 ps
   * - hold, func
     - -0.1 ps (1)
     - -4.3 ps (1)
     - -11.7 ps (23, TNS -40.6 ps)
   * - setup, shift
     - +4,656 ps
     - +4,700 ps
     - +4,723 ps
   * - hold, shift
     - -0.1 ps (1)
     - -4.3 ps (1)
     - -11.7 ps (23)
   * - mean ``core_clk`` arrival at the registers
     - 369 ps
     - 290 ps
     - 249 ps

Per clock, from the timing reports of ``make final`` on the flow's own extraction, which gave
the same worst core_clk paths as sign-off (setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - Mode, clock
     - Setup WNS, TNS
     - Hold WNS, TNS
   * - func, ``core_clk``
     - -40.66 ps, -940.3 ps (73)
     - -11.65 ps, -45.9 ps (23)
   * - func, ``fabric_clk``
     - +1,456.59 ps
     - -0.28 ps, -0.5 ps (2)
   * - shift, ``core_clk``
     - +4,669.45 ps
     - -11.65 ps, -45.9 ps (23)
   * - shift, ``fabric_clk``
     - +4,656.38 ps
     - -0.28 ps, -0.5 ps (2)

The causes, as far as they were read:

- Setup: every miss ends at an ``m_layer*_tdata`` port register of the base packer, whose clock
  arrives late in this tree while the port budget counts from the mean arrival.
- Hold: scan inputs of the base packer's payload buffer, fed from ``lane_bits``. The repair after
  global route already left one endpoint at -1.3 ps, and the extracted wires took 23 below zero.
- Clock slew: ``scan_lockup_15`` and ten other clock pins hang on long unbuffered wires of this
  tree (171.6 ps at TT, limit 60 ps).
- Port skew: ``u_core_reset_sync.stage2`` takes ``core_rst_n`` and arrives 61.9 ps after the mean
  (limit 50 ps).
- Electrical slew: ``scan_en`` is held low by case analysis in functional repair, so the slew of
  its own tree to the SE pins was never repaired (worst 369 ps, limit 320 ps).
- Routing and DRC: the trunk's double-width rule (Rect Only on M5 at the pin, M4.W.3 on the
  trunk). The clock-tree stage now uses double spacing only.
- Parasitics, power and IR: the 256 ``m_layer*_tdata`` port nets lose their inner nodes when the
  SPEF is read (``pin m_layer0_tdata[1]:6 not found``). OpenROAD reading its own extraction of the
  routed database in the repair stage shows the same warnings. Other port nets of the same shape
  are read. The cause has not been found, so power and static IR drop were not judged by the
  sign-off command, and ``scripts/ir_drop.tcl`` stands in for the drop.

Not applied to r3: the routed repair stage, which was written during this run.
