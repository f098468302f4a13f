v1: chip-integration views on r3
================================

``make views`` was tried on the final database of r3 and on the extraction of r3's sign-off run,
with the scripts of commit 6b44f6d (``make -j2``, ``THREADS=1``). It took 4 min 12 s. The sessions
peaked at 1.5 GB, and the two SDC sessions, which load all three corners, at 3.1 GB::

    pin_table: west M4     131 shapes from   72.588 to   97.548 um
    pin_table: east M4     318 shapes from   54.636 to  115.500 um
    pin_table: south M5    123 shapes from    2.124 to   26.556 um
    pin_table: grid M9      64 shapes from    3.620 to  255.620 um
    abstract_check: PASS every port and clock within 5 ps at SS, FF
    abstract_check: FAIL core_clk latest latency at SS: abstract 428.4 ps, block 310.6 ps at FF
    test-abstract-check: the slow abstract failed at FF as expected

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - Content
   * - ``lse.gds``
     - 135,354,980
     - the final GDS
   * - ``lse.v``
     - 36,939,070
     - the final netlist
   * - ``lse.lef``
     - 94,814
     - ``MACRO lse``, ``CLASS BLOCK``, ``SIZE 260.82 BY 174.96``, 572 signal pins, VDD and VSS
       on M9, obstruction over the whole block on M1 to M8
   * - ``lse_SS.spef``, ``lse_TT.spef``, ``lse_FF.spef``
     - 119,903,936 each
     - byte-identical, because sign-off made one extraction
   * - ``lse_SS.lib``, ``lse_TT.lib``, ``lse_FF.lib``
     - 493,416 / 492,624 / 492,204
     - timing model of ``func``
   * - ``lse_func.sdc``, ``lse_shift.sdc``
     - 272,132 / 271,674
     - constraints with propagated clocks
   * - ``lse_pins.csv``
     - 46,392
     - 636 rows, the 572 signal pins and the 64 M9 straps
   * - ``abstract_check.rst``
     -
     - the model against the block at SS and FF

SDC round trip
--------------

We timed the r3 database at SS once with the source SDC and once with the view's ``func`` SDC:

.. list-table::
   :header-rows: 1

   * - Figure
     - Source SDC
     - View SDC
   * - ``core_clk`` setup
     - -40.66 ps, 73 endpoints
     - -40.66 ps, 73 endpoints
   * - hold
     - -0.15 ps
     - -0.65 ps
   * - ``fabric_clk`` setup
     - +1,461.96 ps
     - +1,462.20 ps

The view is written with all three corners loaded, so the reference register of each port budget
is picked over SS, TT and FF, while the source SDC read at SS alone picks it at SS. The budgets
then count from a slightly different register, which moves hold and ``fabric_clk`` setup by less
than 1 ps.

Abstract check
--------------

The model agrees with the block timed without derates within the 5 ps tolerance at SS and FF.
The difference is 0.0 ps on every input and at most 3.7 ps on the outputs (``m_layer3`` at FF).
The table is in Ruddy-LSE integration (Timing abstract). The fast block against the slow model
fails with 797 problems, the first on the ``core_clk`` latency.

The LEF script checks that the block has VDD and VSS pins, that they are the only grid shapes on
their layer, that the LEF carries every pin and that every layer below them is blocked. It was
seen to fail once, on the floorplan database, which has no supply pins yet ("the block has no VDD
pin").

The sessions that read the SPEF print 1,000 warnings each for the missing ``m_layer*_tdata``
nodes (STA-1652). The run set those aside in the check for missing objects. The commit's recipe
counts them, so on r3's extraction ``make views`` at 6b44f6d stops at the first session that
reads the SPEF, and it can pass only on a database whose port nets are read whole.

Pin order in its own file
-------------------------

The pin order moved from the floorplan script to ``constraints/lse_pins.tcl``. The floorplan stage
rerun with the pin file gave a database with the same sha256 as before
(608230f5…8bf4695a), and the stage rerun with the previous script gave it too. A dump of the 572
pins (name, layer, box and placement status) and the ``write_def`` output were identical for all
three databases.

Not checked
-----------

- The TT model was written but not compared with the block.
- The LEF was read back only by OpenROAD, in the abstract check, not by a chip-level router.
- The views of the release database are not built yet, and sign-off's power and IR checks have
  not run on any database.
