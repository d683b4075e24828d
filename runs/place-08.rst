Placement at ingress depth 3
============================

This is the trial netlist's placed database, on the RTL with the strap
register and the allocated-way fixes and ``INGRESS_DEPTH`` set to 3 (see
``runs/depth-sweep.rst``). Synthesis gave 54,060 cells with the macros, and
the outline came out of the floorplan stage as::

    outline: cells 7409 um2, macros 26580 um2, core 299.754 x 214.110 um, die 301.914 x 216.270 um

Global placement ended at an overflow of 0.0997 after 371 iterations. The
two legalized rounds of setup repair then left one family of paths barely
short, from the data path's engine valid bit through the egress budget to the
``req`` egress header::

    Startpoint: u_datapath.e2_valid_q$_SDFF_PN0_
    Endpoint: u_mesh_port.g_network[0].u_egress.out_flit[267]$_DFF_P_
                              -1.1   slack (VIOLATED)

=========================  ==============  ==============
figure                     place-07        place-08
=========================  ==============  ==============
ingress depth              4               3
synthesized cells          57,430          54,060
placed cells (no taps)     66,480          62,973
taps                       6,224           6,184
die (um)                   303.80 x 217.62 301.91 x 216.27
utilization placed         0.55            0.55
worst setup slack (ps)     -4.0            -1.1
setup TNS (ps)             -4.2            -1.6
worst hold slack (ps)      +10.2           +9.7 (ideal clocks)
SLVT cells                 15.4%           16.1%
=========================  ==============  ==============

Timing is at the slow corner with 5% derates (10% on the SRAM views),
ideal clocks and placement estimates of the wires, so the slack is within
the 5% of the period that this pass aimed at. Clock trees, hold repair, the
fast corner and routing were not run. The placed-cell count counts every
standard cell but the taps, the same way as place-07.
