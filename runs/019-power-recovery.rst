Run 019: power recovery on the six-stage derivative
===================================================

Release 1.3 makes a new revision of ``decap_slice6`` with release 1.2's function, register map,
outline, pins and bump map, and less power on the same workload (Axinite-DECAP specification,
section Release 1.3). Every layout below was judged with ``make slice6-power``: the routed or
clock-tree netlist simulated on the bench's workload, and the layout timer's power on that
activity at the typical corner. On release 1.2's database that figure reads 18.50 mW in
standard cells and the clock network, against sign-off's 17.87 mW (run 018), so each layout is
compared with release 1.2's at the same stage. The last layout then had a whole sign-off run
with ``--record``.

.. image:: img/019-power-recovery.png

The routed revision: the floorplan, macros and pins of release 1.2, with the ten SRAM clock
gates beside their macros' clock pins on the west edges.

Attempts
--------

.. list-table:: Layout timer's figures (mW), release 1.2's database at the same stage first
   :header-rows: 1

   * - Layout
     - Stage
     - Standard cells and clock network
     - Macros (Liberty)
     - Leakage TT / SS (cells)
     - Hold buffers
     - Setup, flow (ps)
     - Result
   * - release 1.2
     - clock tree
     - 17.695
     - 31.312
     - 1.340 / 0.409
     - 3,031
     - +0.7
     - reference
   * - 1: SRAM gates (ICGx1), 434 register gates
     - clock tree
     - 16.466
     - 9.509
     - 1.352 / 0.490
     - 4,056
     - 
     - the x1 gate drove its macro pin at 403 ps of slew, the SRAMs came 180 ps late, 8,800
       hold buffers on the first try and 7,689 tracks of global overflow; gates sized to x4
   * - 2: gates kept out from behind the RTL's gates (226), leaf buffers sized
     - clock tree
     - 15.951
     - 9.484
     - 1.336 / 0.380
     - 3,694
     - +1.5
     - the stream input register 21 ps late
   * - 2, routed, with setup slack given to smaller cells after the tree
     - final
     - 16.765
     - 
     - 1.387 / 0.688
     - 6,676
     - +15.2
     - the route repair made 11,380 cells faster again (7,054 of them in vt), leakage up: taken out
   * - 3: no leaf sizing, slack given away on the global routes
     - final
     - 16.925
     - 9.664
     - 1.322 / 0.294
     - 5,978
     - -2.2
     - setup missed after detailed routing: taken out
   * - 4: the clean set (SRAM and register gates, recovery stage)
     - final
     - 16.791
     - 9.656
     - 1.332 / 0.351
     - 5,936
     - +5.1
     - 1,807 hold buffers on the stream inputs (1,126 in release 1.2)
   * - 5: hold repair before routing at 7 ps
     - final
     - 16.893
     - 9.657
     - 1.327 / 0.325
     - 6,044
     - +5.9
     - no fewer hold buffers: taken out, 10 ps stays
   * - 6: routed hold repair without padding
     - final
     - 16.764
     - 9.656
     - 1.332 / 0.349
     - 5,225
     - +4.8
     - 711 fewer hold buffers
   * - 7: tap buffers for the stream input register's gate
     - final
     - 16.612
     - 9.661
     - 1.327 / 0.324
     - 5,001
     - +5.6
     - no hold buffer left on the stream inputs; signed off below, port skew missed
   * - 8: tap rows of up to six, kept within 25 ps of the mean late arrival (run 020)
     - final
     - 16.682
     - 9.663
     - 1.329 / 0.335
     - 4,467
     - +1.0
     - 1,248 hold buffers on the stream inputs; signed off in run 020
   * - release 1.2
     - final
     - 18.500
     - 31.514
     - 1.348 / 0.465
     - 4,731
     - +10.6
     - reference

Attempt 1 put an ICGx1 in front of each macro, the cell that the wrappers instantiate. It drove
the macro's 25 fF clock pin at 403 ps of slew, so the SRAMs were clocked 180 ps after the
registers, hold repair added 8,800 buffers on their inputs, and global routing overflowed by
7,689 tracks. The clock-tree step now sizes each SRAM gate to ICGx4 and measures its delay from
the nearest tree net before it ranks the nets, which brought the ten macros to within 12 ps of
the registers' mean. Synthesis had also put 186 gates behind the RTL's own gates (class table
entries and descriptor staging), where they save nothing, and ``-not_behind_gates`` left 226.

Sizing the leaf buffers down to their load saved about 0.13 mW in the tree but moved the
gated branches apart and cost hold buffers, and giving spare setup slack to smaller cells,
after the tree or on the global routes, was undone by the route repair (11,380 cells made
faster again, leakage at SS from 0.47 to 0.69 mW) or left setup 1.4 ps short after detailed
routing. Lowering the hold margin before routing from 10 to 7 ps gave no fewer hold buffers.
All four were taken out.

The stream input register came 21 to 25 ps after the target at FF: its gate sat 66 um from the
nearest leaf net, and a buffer at the gate's pin or a larger gate made it later still. A row of
up to three tap buffers beside a tree node, which drives the wire to the gate, was tried on
every free-running net; three taps on ``clknet_1_0__f_clk`` bring the 586 registers to 159.0 ps
against the target of 178.0 ps, and the stream inputs need no hold buffer. The hold repair on
the extracted wires had padded 1,522 ends that already met its 5 ps (426 on release 1.2's
layout), and now keeps to its margin.

The recovery stage moved 5,694 LVT cells to RVT after the route stage, with 82 taken back in
its first round because their worst path fell under 15 ps at SS. Between the route stage and
the final database no cell was added, removed or resized (``scripts/stage_changes.py``)::

    build/slice6/flow/route/decap_slice6.v -> build/slice6/flow/final/decap_slice6.v
      added       0
      removed     0
      resized     0
      vt swapped  5694
        L to R    5694

The delay cells stayed off every repair session: the routed netlist holds four
``HB1xp67_ASAP7_75t_L``, which synthesis put on the constant outputs ``s_axil_bresp`` and
``s_axil_rresp`` (49 in the synthesized netlist, 4 after the tree), and no repair session added
one.

Sign-off of layout 7
--------------------

``signoff run signoff/decap_slice6.toml --record -j 8`` on layout 7 (DEF 64bb5400…, built
again from commit d36e177 with the same checksum) beside a copy of the locked files took 77
minutes and wrote the derivative's figures to ``runs/signoff.csv``::

    FAIL  clocks       15 of 16 items passed, 4459 s
            fail port_skew/func/SS/clk: 0.054333 ns (at most 0.04545), u_ingress.input_data[10]$_DFF_P_/CLK at 0.2562, mean 0.3105; 578 of 1114 port registers over
    FAIL  goals        5 of 6 items passed, 0 s
            fail standard_cell_power_mw: 17.055 (at most 16.09)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL decap_slice6 (not signed off): 26 passed; failed: clocks, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, ``equiv`` and ``rtl`` with the 226 register gates and the ten SRAM
gates, ``gatesim`` on both netlists, the bench with 99.55% of lines and 99.66% of branches and
all 30 and 20 mutants caught on the patched RTL, ``drc`` with 0 violations and ``lvs``.

The three taps had brought the stream input registers 54 ps before the mean of the registers
at the ports at SS, over sign-off's limit of 5% of the period (45.45 ps), which the layout
timer's FF target did not see. Layout 8 keeps a tap row within 25 ps of the mean late arrival
(run 020).

.. list-table:: Sign-off's figures, release 1.2 (run 018) and layout 7
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Layout 7
     - Change
   * - ``power_mw``
     - 77.365 mW
     - 54.732 mW
     - -22.633 mW (-29.3%)
   * - ``power_mw - 28.0`` (goal at most 44.43)
     - 49.365 mW
     - 26.732 mW
     - -22.633 mW (-45.8%)
   * - ``power_mw - macro_power_mw`` (goal at most 16.09)
     - 17.873 mW
     - 17.055 mW
     - -0.818 mW (-4.6%)
   * - ``leakage_power_mw`` (goal at most 1.3468)
     - 1.347 mW
     - 1.326 mW
     - -0.021 mW
   * - Leakage at SS 100 C, standard cells (own figure)
     - 0.465 mW
     - 0.324 mW
     - -0.141 mW
   * - Setup, func SS
     - +23.9 ps
     - +18.1 ps
     -
   * - Hold, func FF / shift FF
     - +10.5 / +10.5 ps
     - +4.4 / +4.0 ps
     -
   * - Static drop, worst rail
     - 1.53%
     - 0.84%
     -
   * - Cells as placed, at synthesis
     - 81,944, 68,252
     - 80,029, 65,976
     -

The breakdown of the sign-off run's instance power (``scripts/power_breakdown.py``), against
run 018's::

    instances 447324, total 26.732 mW (the configuration's fixed macro figures are not in the table)

    class                        cells        mW   share
    SRAM clock pins                 10     7.889   29.5%
    SRAM read data                   0     0.499    1.9%
    clock buffers and gates        773     3.536   13.2%
    registers                    15896     8.166   30.5%
    hold buffers                  5001     0.654    2.4%
    port buffers                  1214     0.299    1.1%
    combinational logic          57145     4.362   16.3%
    physical                    367285     0.000    0.0%
    leakage                          0     1.326    5.0%

    unit (mW)                 cells SRAM clk  SRAM rd    clock     regs     hold    ports     comb     leak    total
    ingress FIFO              10396    5.664    0.491    0.158    1.055    0.586    0.144    1.808    0.518   10.424
    clock tree                  474    0.000    0.000    3.251    0.000    0.000    0.000    0.000    0.003    3.254
    parse stage 1              6827    0.757    0.001    0.017    0.973    0.015    0.000    0.381    0.132    2.277
    parse stage 2              7857    0.492    0.002    0.010    0.885    0.008    0.000    0.347    0.134    1.879
    parse stage 3              8115    0.388    0.004    0.010    0.878    0.003    0.000    0.290    0.133    1.708
    parse stage 4              7234    0.322    0.001    0.011    0.859    0.007    0.000    0.234    0.132    1.567
    parse stage 5              7320    0.209    0.000    0.008    0.846    0.006    0.000    0.243    0.132    1.444
    parse stage 6              8062    0.056    0.000    0.005    0.823    0.009    0.000    0.283    0.132    1.309
    inner extractor            8406    0.000    0.000    0.009    0.967    0.007    0.000    0.304    0.002    1.290
    record output              7413    0.000    0.000    0.012    0.243    0.003    0.153    0.378    0.002    0.790
    flow hash                  2294    0.000    0.000    0.003    0.494    0.005    0.000    0.068    0.001    0.570
    control registers          2728    0.000    0.000    0.020    0.097    0.003    0.002    0.012    0.002    0.135
    entry stage                 538    0.000    0.000    0.008    0.023    0.000    0.000    0.009    0.000    0.040
    class table                1222    0.000    0.000    0.007    0.001    0.000    0.000    0.003    0.002    0.013
    class table, east copy     1106    0.000    0.000    0.006    0.001    0.000    0.000    0.002    0.001    0.011
    stage advance                12    0.000    0.000    0.000    0.011    0.000    0.000    0.000    0.000    0.011
    reset synchronizers          35    0.000    0.000    0.000    0.009    0.000    0.000    0.000    0.000    0.009

    leakage at SS 100 C: standard cells 0.3243 mW, macros 1.2890 mW

The SRAM clock pins fell from 29.67 to 7.89 mW. In the standard cells the registers fell by
1.07 mW (0.90 of it in the ingress FIFO's side arrays and counters behind the new gates, 0.15 in
the control registers) and the tree by 0.11 mW, but hold buffers rose by 0.15 mW, the new gates
took 0.18 mW, and ports and logic 0.06 mW. The layout timer had read 16.61 mW for this layout:
its own simulation gives release 1.2's logic 2.89 mW where sign-off's gives 4.33 mW, and it
showed 0.55 mW less logic in the new netlist, which sign-off does not see. Its figures were
compared with release 1.2's at the same stage, and that difference did not carry over.


Proof of the SRAM clock gates
-----------------------------

``make sram-gate-proof`` proves the patched ``sram_window`` and ``sram_descriptor`` equal to
release 1.2's at every cycle from the same state (k-induction at depth 1 with the macro models
inside, and the multiclock check of the gate cell), and ``make sram-gate-proof-selftest`` runs
a variant whose descriptor gate opens on the write enable alone::

    variant patch:
    window_claims: PASS in 43 s
    descriptor_claims: PASS in 17 s
    gate: PASS in 1 s
    window_witness: PASS in 43 s
    descriptor_witness: PASS in 17 s
    EQUAL: read_data of sram_window and sram_descriptor with gated macro clocks equals the release's at every cycle from the same state (unbounded, k-induction, with the gate check)

    variant wrong:
    window_claims: PASS in 48 s
    descriptor_claims: UNKNOWN in 16 s
    descriptor_ports: FAIL in 17 s
    read_data of sram_descriptor differs: descriptor_miter: sram_miter.sv:155.15-155.53 (_witness_.check_821)
    at step 1
    NOT EQUAL: the wrong variant changes read_data

Its limits are in ``formal/sram_gate_proof.sh``: both copies start with the same macro
contents, the rewrite from gate to enable rests on the one-cell check, and the step from the
wrappers to the whole derivative is an argument, not a proof. The register gates come from
synthesis on unchanged RTL and are left to sign-off's ``equiv`` and ``rtl`` checks, which
passed.

Footprint and own checks
------------------------

``make slice6-footprint`` on layout 7's views: ``footprint: build/slice6/views/decap_slice6.lef
equals slice6/footprint_1.2.txt (SIZE 388.8 BY 97.2, 1240 pins)``. On a copy of release 1.2's
LEF with one pin moved by one track it failed::

    FAIL footprint: /var/cache/bad.lef differs from slice6/footprint_1.2.txt: 1 lines missing, 1 added
      -   M6 388.731 26.304 388.8 26.336
      +   M6 388.731 26.336 388.8 26.368

``make own-checks-slice6`` on layout 7 passed: scan shift of all 16 chains (984 to 993 flops,
the 226 synthesis gates opened by ``scan_en``), SLVT 3.81% of 80,029 cells, no banned cell, the
floorplan check, and the four-state checks.

Not checked
-----------

* The layout timer's figure was the judge of each measure, and it read the change in
  standard-cell power as 1.89 mW where sign-off read 0.82 mW (see the breakdown above).
* The expected savings of the last two measures were written after the layouts that showed
  them, not before.
* No proof was tried for a finer load enable in the parse stages.
