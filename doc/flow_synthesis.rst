Cell list, constraints and synthesis
====================================

Synthesis turns the flat ``lse`` RTL into a netlist of the ASAP7 cells that the fab
allows for this product, timed at the slow corner (SS, 0.63 V, 100 C) against the
functional constraints. The cell list, the two mode SDC files and the synthesis
script are the inputs that every later stage reuses, so this note also lists what
the physical stages can take from the Makefile.

Cell list
---------

``scripts/cell_list.tcl`` reads every standard-cell Liberty file of the installed kit
(R, L and SL flavours, all three corners) and sorts each cell by rule. Cell names
are never typed in, so a kit update is covered on the next build. The SRAM-flavour
libraries are not read, because no stage uses them. Fillers, decaps and tap cells
have no Liberty view and are outside the rules, so ``FILLERxp5`` stays available to
the filler step.

The fab's ban is applied in this order, and each cell is counted under the first
rule it meets:

.. list-table::
   :header-rows: 1

   * - Rule
     - How it is found
     - Cells
   * - SLVT sequential cell
     - SL suffix and a Liberty ``ff``, ``ff_bank``, ``latch``, ``statetable`` or
       clock-gating group
     - 42
   * - Standalone latch
     - ``latch`` or ``statetable`` group and no clock-gating attribute (DHL, DLL)
     - 12
   * - Full or half adder
     - function name FA or HA
     - 6
   * - Majority gate
     - function name MAJ or MAJI
     - 9
   * - AND-OR or OR-AND with three or more input groups
     - one digit of the name per input group, see below
     - 132
   * - Drive below x1
     - drive field of the name under 1 (xp2, xp25, xp33, xp5, xp67, xp75)
     - 111

The group rule reads the digits of the function name. ``AO22`` has groups 2 and 2,
``AO32`` has 3 and 2, and both are allowed. ``AO211``, ``AO221``, ``AO331``,
``AOI211`` and ``OA333`` have three groups and are banned. The chained forms count
the same way, so ``A2O1A1I`` and ``O2A1O1I`` have three groups each. A drive such as
x1p5 is above x1 and stays allowed. RVT and LVT clock gates are not banned.

The flow keeps further cells out of synthesis, repair, CTS and ECO. These are our
own choices and are not audited:

* clock gates (ICG), which enter only through the ``lse_clock_gate`` cell file
* scan flops (SDFH, SDFL), which enter only through the scan swap
* flops with a Q output (DFFHQx4, DFFLQx4), because the kit has no scan twin for them
* the multi-bit flops of the FAKE libraries

The ``cells`` stage writes three files to ``build/lse/cells``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``banned.txt``
     - the fab's ban, one cell a line (312 cells), read by the audit
   * - ``dont_use.txt``
     - the ban and our own exclusions (370 cells), for every tool that picks cells
   * - ``cells.tsv``
     - every cell with its flavour, status and the rule that decided it

``scripts/audit_cells.py`` counts the instances of banned cells in a Verilog netlist,
a DEF, an ODB or a GDS. In a GDS it reads the cell references with KLayout and
multiplies them down the hierarchy. It exits with 1 and lists the cells when any
banned instance is found, and with 2 when an input cannot be read or holds no
instance at all. ``make test-audit`` runs it on the cases in ``tests/cases`` (and on
a GDS that ``tests/cases/banned_cell_gds.py`` writes) and requires exactly the
expected exit status and summary line:

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
   * - ``banned_cell_netlist.v``
     - exit 1, 5 banned instances
   * - ``banned_cell.def``
     - exit 1, 2 banned instances
   * - ``banned_cell.gds``
     - exit 1, 8 banned instances (arrayed and nested)
   * - ``clean_cell_netlist.v``
     - exit 0

Constraints
-----------

There is one SDC file for each mode, ``constraints/lse_func.sdc`` and
``constraints/lse_shift.sdc``. Times are in ps and loads in fF, which holds only
when a standard-cell Liberty file is read before the macros' own views (ns and pF).

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 1000
     - 10000
     - 30
     - 8
   * - ``fabric_clk``
     - 4000
     - 10000
     - 100
     - 8

In ``shift`` both pins carry the one tester clock, so both clocks get the waveform
{0 5000} and every path between them is timed as synchronous, hold included. The
flow must therefore repair hold across the two trees in ``shift``, both on the
functional crossings and where a chain passes from the core segment to the fabric
segment.

Port budgets count from the mean clock arrival at the registers through
``at_mean_arrival`` of the sign-off SDC procedures. The minimum delay is 0 on every
port, so every clocked port keeps its hold check.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` (in and out)
     - ``shift`` (in and out)
   * - ``s_coef_*``
     - ``core_clk``
     - 350
     - 350
   * - ``m_layer*``, ``rate_*``
     - ``core_clk``
     - 500
     - 500
   * - ``ahb_*``
     - ``fabric_clk``
     - 1800
     - 1800
   * - ``scan_en``, ``scan_in*``, ``scan_out*``
     - ``core_clk``
     - 500
     - 2000

Inputs are driven by BUFx2_ASAP7_75t_R and the two clock pins by BUFx4_ASAP7_75t_R.
Every output drives 5 fF. Cells and nets carry derates of 0.95 early and 1.05 late,
and the two SRAM macros, which have a typical view only, 0.90 and 1.10 on their
cell delays.

The exceptions are these, each with its reason beside it in the file:

* ``set_case_analysis`` on ``scan_en``, 0 in ``func`` and 1 in ``shift``
* in ``func``, ``set_max_delay 1000 -ignore_clock_latency`` and ``set_false_path -hold``
  in both directions between ``core_clk`` and ``fabric_clk``, because every crossing
  ends in a synchronizer or in a register that a synchronized handshake qualifies
* ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` from the raw
  resets ``core_rst_n`` and ``fabric_rst_n``, bounded to one period of their domain
  in ``func`` (1000 and 4000) and to the shift period in ``shift``

OpenSTA does not time a ``set_max_delay`` from an input that has no input delay, so
each raw reset also gets an input delay of 0. That delay only gives the bound its
start point. The scan ports already exist in the RTL, so both files read the same
before and after scan insertion. The files name ports, clocks and library cells
only, never an inner pin.

Two Tcl variables change how a session reads the files:

* ``clock_tree_built`` set to 1 makes every clock propagated and lets
  ``at_mean_arrival`` add the reference pin. The flow sets it between CTS and timing
  repair and sources the SDC again.
* ``free_scan_enable`` set to 1 leaves ``scan_en`` without case analysis. OpenSTA
  passes no clock edge through an ICG whose SE is held at 1, so with the case
  analysis of ``shift`` it leaves every gated register untimed (about 3,700
  endpoints on the current RTL). A flow session that times or repairs shift paths
  should set it. Sign-off never sets it.

Synthesis
---------

``flow/synth.tcl`` runs in Yosys (``yosys -c``) and reads the RTL with ``read_slang``.
The design is synthesized flat. Signoff reads the layout flat anyway, the register
names keep the hierarchy as a prefix (``u_read.u_base_packer.u_fifo.stored[4]``), and
ABC can optimize across module boundaries. The steps are:

* The two macros and all library cells are read from Liberty as black boxes.
* Every file in ``flow/cells`` replaces the RTL file of the same module, so the
  behavioural latch and AND gate of ``lse_clock_gate`` become one
  ICGx1_ASAP7_75t_L (``enable`` to ENA, ``test_enable`` to SE).
* Generic synthesis runs without the stock ABC pass, with the Kogge-Stone carry
  lookahead for adders and no adder cell map (FA and HA are banned).
* ``splitnets`` and ``rename -wire`` name each flop after the RTL register bit it holds.
* Flops are mapped to the LVT SEQ library with the don't-use list, which leaves
  DFFHQNx1_ASAP7_75t_L and its larger sizes.
* ABC maps the logic to the LVT and RVT libraries with the don't-use list and a
  delay target.
* Tie cells and buffers for feed-through nets are added, and ``check -assert -mapped``
  must pass.

SLVT logic is left out of synthesis, so that timing repair alone decides how much
of it is used against the cap of 32%. Any latch left in the RTL fails the run,
because no latch cell is available to ``dfflibmap``.

The ABC delay target ``SYNTH_DELAY_PS`` is 700 ps. It is derived from the core
period as follows:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - core period
     - 1000
   * - setup uncertainty
     - -30
   * - late derate of 5% on the path
     - -50
   * - LVT flop clock to output and setup at SS
     - -80
   * - wires and placement
     - -140
   * - delay target
     - 700

The netlist is written to ``build/lse/synth/lse.unchecked.v``, audited, and only then
moved to ``build/lse/synth/lse.v``. The stage also writes ``cells.txt`` (cells, flops,
clock gates, buffers, area, and the share of each flavour), the full Yosys
``stat.txt``, ``audit.txt`` and ``synth.log``.

We compared two ABC scripts on one snapshot of the RTL. For each netlist the timing
was taken at SS with ideal clocks and no wires, after ``repair_design`` with the
don't-use list (no wire parasitics, so these are estimates):

.. list-table::
   :header-rows: 1

   * - ABC script
     - Cells
     - Cell area (um2)
     - Worst setup slack (ps)
   * - Yosys default with ``-D 700``
     - 40,865
     - 6,127
     - +132
   * - Yosys default with ``-D 500``
     - 40,865
     - 6,129
     - +132
   * - ORFS speed script
     - 44,359
     - 6,427
     - +45

We kept the default script at 700 ps. On that snapshot the worst path ran from a
layer FIFO's read pointer through its read multiplexer to ``m_layer2_tdata``, 338 ps
against the output budget of 470 ps. The worst register-to-register path and the
crossings had more margin.

Running it
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make cells``
     - cell list into ``build/lse/cells``
   * - ``make synth``
     - netlist and reports into ``build/lse/synth`` (the default target)
   * - ``make audit``
     - audit of every file in ``AUDIT_FILES``
   * - ``make test-audit``
     - the audit cases above

A stage reruns when the content of its inputs changes, not their dates. Each stage
folder holds ``inputs.sha``, the hash of its input files (scripts, RTL, cell lists,
Liberty) and its settings, and that file is rewritten only when the hash changes.
Touching a file therefore rebuilds nothing.

The output FIFO depth defaults to the RTL's value and can be set from the command
line. A separate build folder keeps the comparison apart from the main build:

.. code-block:: sh

   make synth OUT_FIFO_DEPTH=4 BUILD=build/lse-fifo4

On the current RTL the depth moves the size as follows (synthesis only, before
scan, clock tree and repair):

.. list-table::
   :header-rows: 1

   * - ``OUT_FIFO_DEPTH``
     - Cells
     - Flops
     - Cell area (um2)
   * - 4
     - 38,905
     - 9,837
     - 5,697
   * - 8
     - 40,821
     - 10,909
     - 6,122
   * - 16
     - 44,938
     - 13,053
     - 6,990

Variables for the physical stages
---------------------------------

``flow/pnr.mk`` is included at the end of the Makefile. It can use these variables,
which ``flow/settings.mk`` sets:

.. list-table::
   :header-rows: 1

   * - Variable
     - Value
   * - ``NETLIST``
     - ``build/lse/synth/lse.v``
   * - ``DONT_USE_FILE``, ``BANNED_FILE``
     - the cell lists in ``build/lse/cells``
   * - ``SDC_FUNC``, ``SDC_SHIFT``
     - the two mode files
   * - ``THREADS``
     - thread count, 8 unless set
   * - ``BUILD``
     - ``build/lse``, the root of every stage folder
   * - ``PLATFORM_DIR``, ``LIB_DIR``, ``LEF_DIR``
     - the kit's folders
   * - ``TECH_LEF``, ``CELL_LEFS``, ``MACRO_LEFS``, ``CELL_GDS``
     - LEF and GDS of the technology, the R, L and SL cells and the two macros
   * - ``SLOW_LIBS``, ``TYPICAL_LIBS``, ``FAST_LIBS``
     - SS, TT and FF Liberty of all three flavours, the macros last
   * - ``AUDIT``
     - the audit command with the banned list, to which file names are added
   * - ``AUDIT_FILES``
     - files that ``make audit`` checks; a stage appends its checkpoint
   * - ``fingerprint``
     - ``$(call fingerprint,STAGE_DIR,FILES,SETTINGS)`` writes a stage's ``inputs.sha``
