Eighth pass: channel clock hubs, the ring clock's tree and setup repair in bist
===============================================================================

All figures are the stages' own reports at SS with propagated clocks (hold
with SS and FF loaded) on the netlist of 96617b0 in the frozen outline
(305.316 x 218.700 um die, 66,773 um2; 53.89% utilization at floorplan).
Nothing was routed in detail in this pass.

Changes (flow/cts.tcl, flow/repair_mode.tcl)
--------------------------------------------

- **Channel hubs.** On the earlier session's chain of HEAD (exp-x below) the
  global router took the west hub's clock net to the channel of ways 0 to 3
  down to the south edge and round the outer column (a 158 ps wire at SS on
  the global-route estimate), and the even ways' clock pins arrived at 410 to
  455 ps against 355 to 374 ps for the odd ways; the hold misses at FF were
  on the write data pins of data ways 0, 2, 4 and 6. Each channel now has a
  hub at the middle of its stack, fed down the channel from the north hub of
  its side, so the SRAM buffers in the channel take their clock from it.
- **Ring clock tree.** The ring clock's multiplexer drove its 141 registers
  with no tree (leaf slew 848 ps at global routing in exp-x; the
  multiplexer's output over its load limit at signoff of final-02). The
  ring clock net is now a root of the tree builder, and its tree is
  balanced with the core clock's branches, since in shift both carry
  test_clk and the scan chains cross between them.
- **Setup repair in bist.** final-02's bist paths read -460.9 ps at signoff
  through 25 load buffers in series along directory file 3's mask pins;
  no stage repaired bist setup. The bist mode stage after the tree now runs
  the WNS phase of setup repair before its hold repair.

Results
-------

exp-x, exp-y and exp-z ran in the session before this one from one
placement of 96617b0 (8 threads for exp-x, 6 for the others); their
databases were lost with that machine, and the figures are from its logs.
exp-y had the hubs, the ring tree unbalanced, bist repair and a channel
region for free registers; exp-z had the ring tree balanced and bist repair
without the hubs. This pass ran the chain again from synthesis (place-21,
8 threads), then two tree chains side by side at 7 threads: cts-11 and
groute-15 (hubs, ring tree unbalanced, bist repair, no channel region) and
cts-12 and groute-16 (the same with the ring tree balanced, as committed).

=======================================  ========  ========  ========  ==========  ==========
figure                                   exp-x     exp-y     exp-z     groute-15   groute-16
=======================================  ========  ========  ========  ==========  ==========
tree stage setup WNS (func)              -17.2     -52.1     -17.2     -52.1       -52.1
bist stage setup WNS                     -442.9    -34.4     0.0       -29.2       -29.2
hold buffers in the shift stage          348       604       314       601         290
global route, setup WNS (ps)             -108.7    -73.3     -104.7    -80.1       -184.6
global route, setup TNS (ns)             -0.83     -1.02     -2.63     -0.92       -1.94
after the repair stage, WNS (ps)         -125.7    -16.5     -112.6    -118.3      -63.4
after the repair stage, TNS (ns)         -0.24     -0.09     -0.37     -0.21       -0.52
after the repair stage, hold WNS (ps)    -22.8     -24.5     -24.6     -9.2        -15.3
overflow after repair (edges)            0         1         0         3           0
design area (um2)                        37,568    37,525    37,570    37,520      37,511
=======================================  ========  ========  ========  ==========  ==========

Reading:

- The hubs and the bist repair do what they were for: bist setup after the
  tree went from -442.9 to about -30 ps, and on exp-y the even and odd
  ways' SRAM clocks came within 45 ps of each other (344 to 385 ps at SS).
- The ring tree's balancing halves the shift stage's hold buffers (601 to
  290) and leaves func and bist unchanged at the tree stage.
- The tree stage's worst func path with the hubs is tag 0's read data into
  P2's action register (-52.1 ps; tag 0 clocked at 413.7 ps against 335.4 ps
  at the capture in exp-y). It was not mended in this pass.
- The repair stage's result varies by tens of picoseconds between chains
  that differ only in a few hundred hold buffers (-16.5 to -118.3 ps with
  the hubs), so these five runs do not rank the changes finely. groute-16
  was taken because it is the one with the hubs and zero overflow; its
  worst hold path is P2's context set register into tag 0's address pins
  (-15.3 ps), and its worst setup paths were not read in this pass.
- The target for starting detailed routing (zero overflow and WNS within
  about 3% of the period, 35 ps) is not met by groute-16 (-63.4 ps).

Not run: detailed routing, extraction, the ECO stage and signoff on any
database of this pass. The earlier session's ECO attempt on final-02's
routed database (repair on extracted parasitics, then incremental routing)
was killed by the kernel at 46 GB during the router's iteration 0, so the
ECO stage needs the machine to itself and a bound on the router's memory
before it can run.
