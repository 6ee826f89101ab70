Run 018: release 1.2's derivative measured again, and its power by class and unit
=================================================================================

Before any change for release 1.3, a whole sign-off run with the release bars was made on the
derivative of release 1.2: the database of a clean clone of commit d73d5a7, whose DEF passes
its recorded checksum (e498a2c3…), judged by ``signoff run signoff/decap_slice6.toml
--release -j 6`` beside a copy of the locked files, which now hold the testbench, its cases and
the model. It ended in 68.6 minutes with ``SIGNOFF PASS decap_slice6: 29 passed`` and every
figure equal to run 015's, so release 1.2's baseline is run 015's figure as recorded.

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  power        4 of 4 items passed, 1664 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=77.365 period_ns=0.909 setup_slack_ns=0.023855 hold_slack_ns=0.010451 ...
    SIGNOFF PASS decap_slice6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Release 1.2's power figures (runs 015 and 018)
   :header-rows: 1

   * - Figure
     - mW
   * - ``power_mw``
     - 77.365
   * - ``macro_power_mw`` (28.0 of it the configuration's fixed figures)
     - 59.492
   * - ``power_mw - 28.0``
     - 49.365
   * - ``power_mw - macro_power_mw``
     - 17.873
   * - ``leakage_power_mw``
     - 1.347

Breakdown
---------

``scripts/power_breakdown.py`` sums the run's ``power/instances.tsv`` by class and by unit.
Units are the top's instance names, and a cell without one in its name takes the unit of the
nearest named cell over the signal nets. Leakage at SS 100 C is the project's own figure, from
``make slice6-power`` on the same database (the layout timer on the slow libraries, with the
macros' only view).

::

    instances 446840, total 49.365 mW (the configuration's fixed macro figures are not in the table)

    class                        cells        mW   share
    SRAM clock pins                 10    29.670   60.1%
    SRAM read data                   0     0.533    1.1%
    clock buffers and gates        533     3.466    7.0%
    registers                    15895     9.237   18.7%
    hold buffers                  4731     0.507    1.0%
    port buffers                  1213     0.271    0.5%
    combinational logic          59572     4.334    8.8%
    physical                    364886     0.000    0.0%
    leakage                          0     1.347    2.7%

    unit (mW)                 cells SRAM clk  SRAM rd    clock     regs     hold    ports     comb     leak    total
    ingress FIFO              10422   11.891    0.526    0.006    1.953    0.459    0.116    1.786    0.518   17.254
    parse stage 1              6577    2.967    0.001    0.018    0.984    0.010    0.000    0.352    0.133    4.464
    parse stage 2              8196    2.964    0.002    0.014    0.891    0.011    0.000    0.364    0.139    4.385
    parse stage 3              8053    2.963    0.004    0.009    0.883    0.005    0.000    0.269    0.135    4.269
    parse stage 4              7979    2.963    0.001    0.012    0.857    0.004    0.000    0.244    0.136    4.216
    parse stage 6              8200    2.960    0.000    0.004    0.821    0.007    0.000    0.281    0.133    4.207
    parse stage 5              7711    2.962    0.000    0.008    0.848    0.004    0.000    0.251    0.133    4.205
    clock tree                  470    0.000    0.000    3.357    0.000    0.000    0.000    0.000    0.003    3.360
    inner extractor            8412    0.000    0.000    0.011    0.971    0.003    0.000    0.311    0.004    1.299
    record output              7402    0.000    0.000    0.003    0.243    0.001    0.154    0.363    0.003    0.767
    flow hash                  2201    0.000    0.000    0.002    0.496    0.002    0.000    0.071    0.001    0.572
    control registers          3231    0.000    0.000    0.001    0.244    0.002    0.001    0.028    0.004    0.281
    entry stage                 505    0.000    0.000    0.010    0.023    0.000    0.000    0.008    0.000    0.041
    class table                1342    0.000    0.000    0.006    0.001    0.000    0.000    0.003    0.003    0.013
    class table, east copy     1198    0.000    0.000    0.006    0.001    0.000    0.000    0.003    0.002    0.012
    stage advance                18    0.000    0.000    0.000    0.011    0.000    0.000    0.000    0.000    0.011
    reset synchronizers          37    0.000    0.000    0.000    0.009    0.000    0.000    0.000    0.000    0.009

    leakage at SS 100 C: standard cells 0.4650 mW, macros 1.2890 mW

The ten SRAM clock pins take 60% of what the workload moves: each macro draws 2.96 mW from its
clock alone, 1.345 pJ at each of two edges a cycle, though the descriptor macros are read in one
cycle of three and the banks at most once a beat. Among the registers, those that load under an
enable without a clock gate draw about 1.3 uW a bit whether they change or not: the ingress
FIFO's 512 side-length bits (0.67 mW), 192 side-flag bits (0.24 mW) and the four 32-bit
counters (0.17 mW). The pipeline windows of the parse stages (6,144 bits, 4.28 mW) are already
gated at one load a slot. The clock network's 3.47 mW is mostly the 383 leaf buffers. These
figures set the measures of the specification's section Release 1.3, with their expected
savings.

The script fails on what it cannot read or place, seen on three bad inputs::

    $ scripts/power_breakdown.py no_leakage_column.tsv ...
    power_breakdown: .../no_leakage_column.tsv: missing column(s) leakage_w
    exit 1
    $ scripts/power_breakdown.py unknown_instance.tsv ...
    power_breakdown: 1 instance(s) only in the power table (['spare_cell_1']), 0 only in the netlist ([])
    exit 1
    $ scripts/power_breakdown.py with hold15429 renamed spare_hold15429 in the table and the netlist
    power_breakdown: instance spare_hold15429 (HB1xp67_ASAP7_75t_R) is in no class
    exit 1

The layout timer's own figure
-----------------------------

``make slice6-power`` on the same database read 50.01 mW without the fixed figures, 18.50 mW in
standard cells and the clock network (sign-off: 49.37 and 17.87), from a simulation of the
routed netlist on the workload (31 s) and the timer's power on its activity (15 s). It reads
about 3.5% above sign-off on the standard cells, so the measures were judged by their
difference from this figure on release 1.2's database at the same stage.

Not checked
-----------

* The SS figure takes the macros' leakage from their only Liberty view.
* The breakdown's unit of a cell without a name of its own follows the nearest named cell, which
  for buffers between units is a choice, not a fact.
