Third pass: routed block, GDS and full sign-off
==============================================

The second pass (``runs/route-02.rst``) left the global-route database of
groute-03 and a detailed routing run that had reached 180 violations after
iteration 12 when it was stopped. This pass routed that database again,
wrote the final database and the GDS, and ran ``signoff run`` in full.

Detailed routing, and a run lost after it
-----------------------------------------

The first run of this pass capped the router at 13 iterations (0 to 12).
It repeated the second pass's run exactly (51,469 violations after
iteration 0, 20,447 after iteration 1, the same as before), since the
thread count was the same, and ended with 160 violations after 2 h 27 min.
The stage then stopped on the filler step, before writing anything::

    [INFO DRT-0267] cpu time = 18:27:58, elapsed time = 02:27:03, memory = 17573.00 (MB), peak = 20978.97 (MB)
    [WARNING STA-0354] cell 'FILLER_ASAP7_75t_L' not found.
    [WARNING STA-0354] cell 'FILLERxp5_ASAP7_75t_L' not found.
    [ERROR DPL-0050] No fillers found for LVTN.

The kit's filler cells have no Liberty, so ``get_lib_cells`` found
nothing, and the placer needs a filler for each threshold implant in the
rows. ``flow/filler.tcl`` now names the masters of all three flavors, and
was tried on the global-route database (886,698 fillers, legal). The stage
also writes ``route_unfilled.odb`` straight after the router, so that a
failure after it keeps its work.

The router's reports from that run (``-drc_report_iter_step 4``) show
where the last violations lie. After iteration 8, 603 of the 660 lay in a
20 by 60 um window at x 120 to 140 um, y 80 to 140 um, the centre column
between the inner data macros where the eight ways' read data meet::

    violations after iteration 8: 660
    Lef58EolKeepOut M2 168, Short M2 113, Lef58EolKeepOut M3 57, Lef58EolKeepOut M4 53,
    Lef58SpacingEndOfLine M2 47, Metal Spacing M3 45, Short M3 41, ...
    20 um bins: (120,100) 295, (120,120) 238, (120,80) 70, (100,80) 14, ...

    violations at the end (iteration 12): 160
    20 um bins: (120,100) 92, (120,120) 48, (100,80) 9, (120,80) 6, ...

In that window 413 of the 603 violations after iteration 8, and 83 of the
146 at the end, name a way's read data net (``u_datapath.u_wayN.rdata``). This is local pin crowding, not global overflow: global
routing had left 47 edges of overflow on the whole block.

With the session's time in mind, the second run caps the router at 9
iterations (0 to 8), which the first run showed to reach 660 violations in
about 100 minutes; iterations 9 to 12 had taken 45 minutes more for 480
fewer, all in that window.

Long nets on global-route parasitics
------------------------------------

The slew misses that global routing showed (1,634 pins over 320 ps, up to
1.2 ns; ``runs/route-02.rst``) were read again on placement estimates from
the same database::

    output1499/A net net1499 driver _73695_/Y INVx1_ASAP7_75t_R fanout 1 hpwl 99.866 um
    output1499/A ^ 286.71:289.06 v 214.89:216.93
    _87007_/A net _44401_ driver _87006_/Y BUFx2_ASAP7_75t_SL fanout 10 hpwl 217.62 um
    _87007_/A ^ 299.06:306.80 v 243.93:250.04
    output1640/A net net1640 driver _73568_/Y INVx1_ASAP7_75t_R fanout 1 hpwl 107.804 um
    output1640/A ^ 311.19:313.58 v 234.32:235.83

On estimates these pins lie just under the 320 ps limit, where
``repair_design`` left them; on the routed parasitics the same nets read
three to four times as much. Electrical repair at placement and after the
tree needs a slew and load margin (``repair_design -slew_margin``,
``-cap_margin``), and weak drivers on long nets need sizing before the
tree. This is for the next pass: it changes every stage from global
placement on.

Routed block and GDS (route-05, final-01)
-----------------------------------------

The second routing run stopped after iteration 9 with 587 violations, in
1 h 48 min on 14 threads, and placed 886,698 filler cells (route-05).
``check_antennas`` found no violation. The final stage extracted 79,528 nets
with the kit's RC rules and timed them at SS and FF (final-01)::

    Design area 37178 um^2 57% utilization.
    tns max -437931.03
    wns max -818.04
    worst slack min -105.25

The GDS merges the kit's cell layouts under the final DEF; the three
fakeram views have no layout and stay empty cells. The layout picture
(``doc/layout.png``, ``make picture``) draws M2 to M7 and the macro
outlines from that GDS.

Full sign-off of final-01
-------------------------

``RECORD=1 make signoff`` ran ``signoff run signoff/komarom_bank.toml`` in
full on commit 555d20f (14 jobs): ``SIGNOFF FAIL`` after 2 h 26 min, with
17 checks passed and ``gatesim``, ``structure``, ``crossings``, ``routing``,
``ir``, ``drc``, ``lvs``, ``slack``, ``clocks`` and ``electrical`` failed
(figures in ``runs/signoff.csv``). The single-threaded timing audits of
``func``, ``bist`` and ``shift`` at SS took about 45 minutes each, and the
routing check's tiles with markers another 19. Every failed item stands in
``signoff/pending``; the main findings:

- Timing on extracted parasitics. The worst setup path at SS runs from
  ``u_bist.expected_q`` to ``u_bist.data_group_q[63]`` (-818.0 ps) through
  BUFx2 cells driving 63 to 108 fF at 400 to 800 ps of slew::

        10  107.8324    0.4746    0.2403    1.1359 v _86965_/Y (BUFx2_ASAP7_75t_SL)
        10   62.8594    0.3973    0.4366    1.5725 v _87826_/Y (BUFx2_ASAP7_75t_R)
         1    0.6182    0.0288    0.3953    1.9678 v _87841_/Y (AND5x1_ASAP7_75t_R)
         1   41.0122    0.7735    0.2485    2.2568 ^ _87846_/Y (AOI21x1_ASAP7_75t_R)
                        0.8047    0.0898    2.3466 ^ u_bist.data_group_q[63]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

  signoff's summary for each corner of ``func`` and ``bist``::

        setup/func/SS: -0.81804 ns, 2830 of 24906 endpoints miss, by 435.2 ns in all
        setup/func/TT: -0.37099 ns, 8 of 24906 endpoints miss
        setup/func/FF: -0.11747 ns, 2 of 24906 endpoints miss
        output_setup/func/SS: -0.22321 ns, u_link.east_out_flit[116] to link_east_out_flit[116]; 27 of 1505
        hold/func/SS: -0.087318 ns, scan_in[14] to u_bist.data_group_q[66]$_DFF_P_/SI; 66 of 24895
        hold/func/FF: -0.062451 ns, scan_in[14] to u_bist.data_group_q[66]$_DFF_P_/SI; 179 of 24895
        setup/bist/SS: -0.81804 ns, 1997 of 24906 endpoints miss, by 379.5 ns in all
        slew/func/SS: 2868 pins over; worst output1499/A 1.235 ns (at most 0.32)
        capacitance/func/SS: 33 pins over; worst _73568_/Y 65.98 fF (at most 46.08)

  ``shift`` met setup at every corner but missed hold at the same
  ``scan_in[14]`` register (-103.6 ps at SS) and output hold at FF on 34
  ring outputs (-14.6 ps). ``scan_in[14]`` reaches its register with no
  buffer, since the port was stitched after ``buffer_ports``. The slews are the
  long-net misses described above; they, setup and hold are the ECO
  stage's work, which has not run on a routed database.
- Routing leftovers. The routing check found 152 shorts and rule markers
  on M2 to M6, most of them at x 118 to 127 um. LVS traced 77 shorts through the GDS's metal (``asap7``
  has no LVS deck, so no device was extracted), and the DRC deck, run on
  137 of the die's 682 windows, found 24 markers of three rules (M4.AUX.3,
  M4.S.2, M5.S.2), all in the hotspot of the centre column.
- The gate-level bench fails every run on the synthesised and the final
  netlist, from three random starts and from all ones, at cycle 2 of the
  first core reset::

        ERROR 1.176 ns cycle 2: network 0 valid while in reset or before credits
        ERROR 1.176 ns cycle 2: credit on network 1 before the directory sweep ended
        ERROR 14.112 ns cycle 13: first credits incomplete: 0 0 0

  The synthesised netlist passes from zeros (``+verilator+rand+reset+0``),
  and the RTL bench, which signoff runs from zeros, fails the same way from
  all ones (``+verilator+rand+reset+1``). So the fault is in the RTL: some
  registers behind the mesh valid and credit outputs are not reset within
  two clock edges of a core reset, against the interface's reset rules.
- Structure and crossings. The netlist names the ring handshake's registers
  after the ports they drive (``u_ring.cross_request`` and the like), so the
  crossing entries, written with the RTL names, matched nothing; 12 header
  bits are constant outputs and 30 are unread inputs. The configuration now
  uses the netlist names and lists 28 of the header bits under ``[[allow]]``
  with their reasons (commit 433b065). ``signoff run ... --only
  structure,crossings`` on the same layout then passed ``crossings`` and
  left two unread bits, src bits 3 and 7 of a response.
- Power passed (an estimate on the plan's SRAM figures), and the static
  drop on VSS is 3.73% against 2.4% (VDD passes).
- Clocks: one port register, ``u_bist.data_group_q[66]``, is clocked 71.4 ps
  after the mean at SS (limit 58.8), and 31 clock pins of the BIST's data
  registers see up to 356.7 ps of slew at TT (limit 60). ``sdc``,
  ``constrained``, ``exceptions``, ``corners``, ``parasitics``,
  ``placement``, ``macros``, ``grid``, ``equiv`` and ``rtl`` passed.
- Own checks on final-01: utilization 52.96% at floorplan (passes), SLVT
  13.48% (passes), scan shift through all 16 chains on the final netlist
  (passes), clock tree on extracted parasitics (fails its plan budgets)::

        sinks       count      min     mean      max     skew
        registers   10812    454.9    487.5    635.5    180.6
        macros         14    483.3    537.6    606.6    123.4
        FAIL clock_tree: register skew 180.6 ps above 58.8, insertion delay 635.5 ps above 350.0

What the next pass needs
------------------------

1. The RTL reset fault, with a bench case started from all ones.
2. Electrical repair with slew and load margins from global placement on,
   and the ECO stage on the routed database for setup, hold and the rest.
3. Spreading the read-data multiplexer of the centre column, where the
   last routing violations and the LVS shorts lie, so that detailed routing
   ends clean.
4. A clock tree that meets the plan's skew and insertion budgets.
