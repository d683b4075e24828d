Fourth pass to global routing
=============================

This pass rebuilt the block from synthesis with the RTL changes of the
closure work and with every flow change that the records of final-01
pointed to, and judged them at global routing. Two chains ran side by
side on 8 threads each. The first (place-11, its tree cts-03 and its
global route groute-04) kept the placement density of 0.6 and the old
grid. The second (place-12, cts-04, groute-05, commit 7ba025c) placed at a
target density of 0.4 with the routability mode and used the new grid of
``runs/ir-01.rst``. Neither was routed in detail, because neither meets
timing at global routing.

What went in
------------

- RTL: the mesh valid and credit flops and ``ring_out_valid`` clear
  asynchronously (d64297c, the gate-level bench's reset failure), a tag
  parity check skipped on a lookup that read its row during that row's
  write (28fda90, found from random starts), and the BIST compare and
  array word beside each macro (6a0555f). The seven flops with an
  asynchronous clear stay out of scan, since the kit's scan flops have no
  reset (``flow/scan_swap.tcl``).
- Pins in bit order, with bit i of each link pair at the same height on
  both edges (``flow/pins.tcl``), and a buffer at every scan input.
- Signal wire figures from final-01's extraction (``runs/parasitics-01.rst``)
  and 20% slew and load margins on the repair at global placement.
- The clock tree of ``runs/cts-02.rst``, its bounded setup repair and hold
  repair to the SDC's 8 ps, and chains reordered by clock leaf.
- Second chain only: a target density of 0.4 with ``-routability_driven``,
  and M6 and M7 straps at 16.2 um.

Two faults stopped the first runs. The floorplan refused the seven
asynchronous flops (``7 flops left without scan``), and the tree stage
crashed in ``repair_design`` after the leaf-order stitch::

    Signal 11 received
     2# odb::dbITerm::getInst() const
     4# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const
     5# rsz::RepairDesign::repairDriver(...)

Removing the stitch's unloaded buffers through the timer's own commands
did not help. The tree stage now writes ``cts_tree.odb`` after the stitch,
and ``flow/cts_repair.tcl`` repairs from it in a new session, which ran
clean in both chains.

Why the density changed
-----------------------

The standard cells fill 24.6% of the core beside the macros (9,724 um2 of
39,558 um2 in place-11). At a target density of 0.6 the placer packed
them into about 40% of that area, in the north band and the centre column,
and left the south of the centre column empty, as the layout picture of
final-01 shows. The routing of final-01 crowded exactly there. At 0.4 with
the routability mode the placer spreads them further and inflates cells
where its routing estimate overflows (6.1% of tiles at the end of
placement in place-12).

Results
-------

=====================  ============  ==============  ==============
figure                 groute-03     groute-04       groute-05
=====================  ============  ==============  ==============
commit                 a65ea2a       a841b77, tree   7ba025c
                                     of 7ba025c
cells                  75,195        67,754          70,225
hold buffers           10,675        973             1,614
overflow (edges)       47            747             0
wirelength             n/a           1.821 m         1.769 m
setup WNS at SS, FF    -598.7 ps     -450.2 ps       -336.2 ps
setup TNS              -261.1 ns     -516.0 ns       -380.1 ns
hold WNS               -81.1 ps      -185.1 ps       -36.5 ps
global routing time    n/a           2,262 s         694 s
=====================  ============  ==============  ==============

All figures are the stage's own reports on global-route parasitics. The
second chain is better on every line: the spread placement routes
without overflow in a third of the time, and although it read 88 ps worse
than the first on placement estimates after the tree (-229.2 against
-140.8 ps), its routes detour less, so it reads 114 ps better once routed.
It is the base for the next pass.

What is still wrong
-------------------

The worst paths of groute-05 fan ``u_datapath.e1_valid_q`` out to the
256 data register enables (-336 ps), and the ring's output ports miss
against their budget. 305 pins are over the 320 ps slew limit on
global-route parasitics (worst 599 ps at ``_55902_/B``), so the target of
no slew miss before detailed routing is not met: the long nets still
route longer than the placement estimate allows for. A third chain
(place-13) with the long-net figures of ``runs/parasitics-01.rst``
(0.0337 kohm/um, 0.299 fF/um) and the same margins on the repair after
the tree was started after this record and has not reported.

The tree was not measured after global routing in this pass, so its skew
and insertion delay stand as in ``runs/cts-02.rst``. Nothing here was
routed in detail, extracted or signed off.
