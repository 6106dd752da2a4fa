Runs
====

Every run that decided something, in order. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV, 10% on the typical-only macro views, 30 ps
setup uncertainty and ideal clocks, from the flow's own report after the
stage. Hold, overflow and DRC are not measured before clock tree and routing.

=====  ==========================  ==========  =========  ========  ======  ========  =====  ==============================
no.    run                         stage       WNS (ps)   TNS (ns)  hold    overflow  DRC    area (cells / um2, util.)
=====  ==========================  ==========  =========  ========  ======  ========  =====  ==============================
1      partition, first RTL        synthesis   --         --        --      --        --     28,017 cells (23,900 without ABC buffers)
2      top, first RTL              synthesis   --         --        --      --        --     17,994 cells (13,990 without partitions, macros)
3      partition, placement 1      placement   -87.3      -35.5     n/m     n/m       n/m    33,834 cells, 50.9%
4      top, placement 1            placement   -890.9     -497.4    n/m     n/m       n/m    32,846 cells
5      partition, placement 2      placement   +16.9      0.0       n/m     n/m       n/m    33,252 cells, 17,045 um2, 50%
6      top, global placement 2     gplace      -519.0     -240.5    n/m     n/m       n/m    33,272 cells
7      partition, placement 3      placement   +17.8      0.0       n/m     n/m       n/m    32,802 cells, 17,001 um2, 50%
8      top, placement 3 (stopped)  repair      -2,051.5   -1,415.6  n/m     n/m       n/m    --
9      top, placement 4            placement   -525.5     -56.8     n/m     n/m       n/m    31,711 cells
10     top, placement 5            placement   -536.5     -30.6     n/m     n/m       n/m    32,089 cells
11     top, placement 6            placement   -87.8      -5.2      n/m     n/m       n/m    32,111 cells
12     partition, clock tree 1     cts         +17.0      0.0       +10.1   n/m       n/m    17,116 um2, 51%
13     partition, global route 1   groute      +1.8       0.0       +10.2   0         n/m    34,013 cells, 17,137 um2, 51%
14     top, placement 7            placement   -132.9     -6.2      n/m     n/m       n/m    32,191 cells
15     top, placement 8            placement   -170.8     -8.8      n/m     n/m       n/m    32,071 cells
16     partition, budgets of 15    placement   -243.3     -7.7      n/m     n/m       n/m    STA only, on run 7's layout
17     partition, detailed route   route       --         --        --      --        n/m    stopped in its second pass at 11,929 router markers
18     top, placement 9            placement   -78.6      -5.2      n/m     n/m       n/m    33,317 cells
19     partition, budgets of 18    placement   -101.4     -3.6      n/m     n/m       n/m    STA only, on run 7's layout
20     partition, placement 4      placement   -50.8      -1.0      n/m     n/m       n/m    32,674 cells, 16,988 um2, 50%
21     top, placement 10           placement   -58.3      -3.3      n/m     n/m       n/m    33,195 cells
22     partition, placement 5      placement   -38.8      -1.0      n/m     n/m       n/m    32,402 cells, 16,972 um2, 50%
23     partition, clock tree 2     cts         -71.5      -3.0      -38.9   n/m       n/m    33,199 cells, 17,074 um2, 51%; stopped after global route (0 overflow)
24     top, placement 11           placement   -106.2     -3.9      n/m     n/m       n/m    33,327 cells
25     partition, placement 6      placement   -74.0      -1.7      n/m     n/m       n/m    32,848 cells, 17,015 um2, 50% (budgets of 24)
26     partition, clock tree 3     cts         -101.4     -3.7      +10.3   n/m       n/m    33,290 cells, 17,091 um2, 51%; 38 hold buffers
27     partition, global route 2   groute      -99.0      -2.7      +10.0   0         n/m    33,519 cells, 17,119 um2, 51%
28     partition, detailed route   route       -60.2      -1.1      -0.3    0         0      50.7% without fill, 6.8% SLVT; built with the budgets of 24, timed with those of 30
29     top, placement 12           placement   -95.3      -0.3      n/m     n/m       n/m    33,241 cells
30     top, placement 13           placement   -9.8       -0.1      n/m     n/m       n/m    33,274 cells
31     partition, placement 7      placement   -27.5      -0.5      n/m     n/m       n/m    32,864 cells, 17,016 um2, 50% (budgets of 30)
32     top, placement 14           placement   -7.9       -0.1      n/m     n/m       n/m    33,290 cells, on the routed partition of run 28
33     partition, placement 8      placement   -42.9      -0.6      n/m     n/m       n/m    33,263 cells, 17,057 um2, 51%; port buffers (budgets of 30)
34     top, clock tree 1           cts         -33.9      -0.3      -42.0   n/m       n/m    34,201 cells; global route stopped in its overflow iterations
35     top, placement 15           cts         -80.9      -5.2      -47.1   3,642     n/m    35,680 cells; request selects in the north band; global route stopped at 28 of 50 extra iterations
36     partition, placement 9      placement   -54.5      -0.7      n/m     n/m       n/m    33,582 cells, 17,091 um2, 51%; from synthesis, port buffers (budgets of 30)
36     partition, clock tree       cts         -68.6      -2.2      +10.2   n/m       n/m    34,049 cells; 58 hold buffers
36     partition, global route     groute      -54.6      -1.8      +8.8    0         n/m    34,193 cells
36     partition, detailed route   route       -51.0      -1.7      +8.1    0         0      17,190 um2, 50.9% without fill; 75 minutes on 8 threads
37     top, placement 16           cts         -41.0      -0.5      +8.1    2,467     n/m    35,305 cells; region tables 20 um off the spine
38     top, placement 17           cts         -94.8      -4.4      +5.2    575       n/m    35,552 cells; region tables 100 um off the spine
39     top, placement 18           placement   -9.3       -0.2      n/m     n/m       n/m    33,309 cells; on the routed partition of run 36
39     top, clock tree             cts         -40.8      -3.9      -38.8   n/m       n/m    36,179 cells; 2,405 hold buffers (4.8% of cell area)
39     top, global route           groute      -861.1     -411.4    -414.2  54        n/m    before repair, on the global route's parasitics
40     top, clock tree trial       cts         -177.3     -51.5     -116.5  n/m       n/m    tree buffered every 60 um, levels balanced; before repair, spread 164 ps
41     top, placement 19           placement   -8.9       -0.1      n/m     n/m       n/m    33,270 cells; on the partition's ECO views (run 36)
41     top, clock tree             cts         -5.3       -0.0      +9.9    n/m       n/m    34,075 cells; own trunk (flow/clock/trunk.tcl); 487 hold buffers (1.0%), SLVT 11.8%
41     top, global route           groute      -72.5      -0.4      +10.1   7         n/m    34,054 cells; 7 congested gcells left to the router; SLVT 13.1%, hold buffers 1.2%
41     top, detailed route         route       n/m        n/m       n/m     0         1      64 passes, 88 minutes on 8 threads (75 on 14): one M6 short, req_tag[65] 15 nm into u_bank1's edge, left to sign-off
41     top, ECO                    eco         -44.3      -0.1      -1.3    0         1      on extracted parasitics, from -80.8 ps and -7.0 ps: 806 cells to SLVT, 12 slower for hold; SLVT 16.6%
41     top, hand-off views         final       -44.3      -0.1      -12.0   0         1      its SPEF read back per corner; 34,054 cells, hold buffers 1.2%; utilization 77.6% of the core, partitions included
42     top, ECO repair             eco         -8.7       -0.0      +5.0    0         n/m    on the ECO's SPEF, SDC read after it: 3 clock leaves up a size, 89 hold buffers, 38 cells resized, 12 buffers
42     top, ECO repair route       eco         n/m        n/m       n/m     0         1      incremental; 870 markers after the first pass, 1 after 60 (req_tag[65] at u_bank1's edge); 48 minutes on 10 threads
42     top, hand-off views         final       -12.2      -0.0      +1.3    0         1      SPEF read back, SDC after it (the stage's own report, SDC before it: -23.9, -16.2); hold buffers 1.4%, SLVT 16.6%
43     top, placement 20           placement   -0.5       -0.0      n/m     n/m       n/m    32,624 cells; 690 spine repeaters for 1,351 chain buffers; 120 ps more uncertainty at the partitions' clock pins; SLVT 13.4%; on run 36's views
43     top, clock tree             cts         -15.8      -0.0      +10.0   n/m       n/m    33,365 cells; 472 hold buffers (1.0%), SLVT 14.3%
43     top, global route           groute      -718.0     -15.1     +2.1    3         n/m    before repair, 32 minutes of global routing; repair stopped on a fixed repeater's input (RSZ-3006)
44     partition, placement 10     placement   -5.4       -0.0      n/m     n/m       n/m    33,500 cells; core 196.02 x 168.48 um; split budgets of runs 36 and 43; worst on a scan output (shift-only); SLVT 4.5%
44     partition, clock tree       cts         -28.5      -0.2      +10.2   n/m       n/m    33,944 cells; worst on the scan outputs (shift-only); 43 hold buffers (0.1%), SLVT 6.1%
44     partition, global route     groute      -43.3      -0.3      +10.6   0         n/m    34,113 cells; worst on the scan outputs (shift-only); 107 hold buffers (0.2%), SLVT 7.1%
44     partition, detailed route   route       n/m        n/m       n/m     0         0      12,358 markers after the first pass, 0 after the seventh; 76 minutes on 8 threads
44     partition, ECO              eco         -6.1       -0.0      -1.8    0         0      Vt swaps; worst on the scan outputs (shift-only); 52.0% without fill, SLVT 7.6%, hold buffers 0.2%
44     partition, ECO repair 1     eco         -0.5       -0.0      +10.4   0         n/m    from -5.6 ps and -1.8 ps at SS and FF, SDC after the SPEF; 17 cells; its route stopped in its third pass: a capture flop's D pin had no access point (DRT-1231)
44     partition, ECO repair 2     eco         -0.5       -0.0      +10.4   0         n/m    with a site of padding around the new cells: the route stopped at the same pin, in its third pass
44     partition, ECO repair 3     eco         -0.5       -0.0      +10.4   0         n/m    repair had changed no register's master; stopped before its route, the step left at the top alone
45     top, placement 21           placement   -27.3      -0.1      n/m     n/m       n/m    32,468 cells; on run 44's placed views; grid on the partitions' axes, edge-track blockages; 679 spine repeaters; worst on a scan path at the core clock (shift-only); SLVT 14.2%
45     top, clock tree             cts         +1.8       0.0       -0.0    n/m       n/m    33,233 cells, on run 36's timing views with run 44's outline; 504 hold buffers (1.1%), SLVT 15.0%
45     top, global route           groute      -55.1      -0.1      +10.2   2         n/m    after repair, with the 40 ps margin into the partitions (about -15 ps without it); worst into u_bank2/req_tag[22], where an AOI21x1 drives the first spine repeater at 150 ps; 32 minutes of global routing; SLVT 16.0%, hold buffers 1.3%; detailed route stopped in its first pass to free the cores for the partition
44     partition, ECO repair 4     eco         n/m        n/m       +10.4   0         0      slew repair at 5% margin, the nets of cells within 2 um of each new cell routed again: its route stopped on capture[57]/D without an access point (DRT-1231)
44     partition, ECO repair 5     eco         n/m        n/m       +10.4   0         0      with that pin's net: stopped on capture[63]/SE (DRT-1231), 10 um from the nearest new cell
44     partition, ECO repair 6     eco         -5.7       -0.0      +4.8    0         0      the nets of all cells within 5 um of the recorded pins: routed to 0 markers in 25 minutes on 10 threads; 22 cells; five slews of 337 to 340 ps left after extraction
46     top, placement 22           placement   -18.6      n/m       n/m     n/m       n/m    on run 44's routed views; 967 spine repeaters, 288 beside their driving gate, 1,318 chain buffers removed
46     top, clock tree             cts         -39.7      n/m       n/m     n/m       n/m    worst aclken into u_regs' staged registers, with hold buffers on aclken
46     top, global route           groute      -28.4      n/m       +7.2    0         n/m    after repair; 43 iterations, 26 minutes; the first try stopped after 26 minutes: the router writes no congestion report without overflow; detailed route ended by the session's end
47     partition, placement 11     placement   -49.9      -0.1      n/m     n/m       n/m    33,470 cells; clean build of 2bf346b, 7 threads; slew repair at 20% margin; SLVT 4.4%; worst repair_req against the third split's 830 ps output budget
47     partition, clock tree       cts         -64.4      -0.4      +10.0   n/m       n/m    33,912 cells; 39 hold buffers (0.1%), SLVT 6.1%; its views are the early views that the top is laid out on
47     partition, global route     groute      -77.4      -0.5      +10.2   0         n/m    34,056 cells; 11 slew nets buffered; 11 endpoints left, all partition outputs (repair_req, evt_parity_error, scan_out); SLVT 7.0%
47     partition, detailed route   route       n/m        n/m       n/m     0         0      12,578 markers after the first pass, 0 after the sixth stubborn pass; 31 minutes on 7 threads
47     partition, ECO              eco         -35.1      -0.1      +6.2    0         0      Vt swaps; no slew misses
47     partition, ECO repair       eco         -35.4      -0.1      +10.1   0         0      first attempt routed (no pin without access); 6 slew buffers, 13 hold buffers, 19 cells resized; 19 minutes
47     partition, hand-off views   final       -35.4      -0.1      +10.1   0         0      52.0% without fill of 33,025 um2; SLVT 7.6%, hold buffers 0.1%; no slew over the limit in the stage's report
47     top, placement 23           placement   -11.7      -0.2      n/m     n/m       n/m    32,687 cells; on run 47's early views (partition clock tree), beside the partition's route; 968 spine repeaters (288 beside drivers); SLVT 16.1%
47     top, clock tree             cts         -60.9      -2.4      +10.0   n/m       n/m    33,629 cells; 640 hold buffers (1.3%), SLVT 16.7%
47     top, global route           groute      -24.0      -0.1      +5.3    0         n/m    after repair; 33,840 cells; 18 minutes; SLVT 17.3%, hold buffers 1.4%
47     top, detailed route         route       n/m        n/m       n/m     0         0      0 markers after 14 stubborn passes, 44 minutes on 8 threads: the M6 short at u_bank1's edge of runs 41 and 42 is gone
48     partition, placement 12     placement   -4.6       -0.0      n/m     n/m       n/m    33,463 cells; make signoff on a clean clone of c880435 (partition inputs as at 02c67e0), 7 threads; budgets of the split after run 47 (repair_req 790 ps); SLVT 4.4%
48     partition, clock tree       cts         -40.8      -0.3      +10.1   n/m       n/m    33,896 cells; 41 hold buffers (0.1%); early views for the top
48     partition, global route     groute      -48.9      -0.4      +10.2   0         n/m    34,098 cells; 83 hold buffers (0.1%)
48     partition, detailed route   route       n/m        n/m       n/m     0         0      33 minutes on 7 threads (restarted once from global route when the top was restarted)
48     partition, ECO repair       eco         -9.8       -0.1      +6.7    0         0      Vt swaps, then the repair step (18 minutes); worst on scan_out from the lockup latches in the flow's view, which times them in func
48     partition, hand-off views   final       -9.0       -0.0      +9.1    0         0      52.0% without fill of 33,025 um2; SLVT 7.1%, hold buffers 0.1%; 53 minutes from the restart to final, 64 from the clean start
48     top, placement 24           placement   -0.9       -0.0      n/m     n/m       n/m    32,824 cells; RTL of 02c67e0 (repair_req and parity events registered); 973 spine repeaters (288 beside drivers); SLVT 15.5%
48     top, clock tree             cts         -51.1      -3.0      +10.0   n/m       n/m    33,796 cells; 614 hold buffers (1.3%), SLVT 17.3%; register insertion 465 to 563 ps at SS (spread 98 ps)
48     top, global route           groute      -85.1      -6.8      +3.6    0         n/m    after repair (-897 ps before it); 34,116 cells; 16 minutes; SLVT 18.6%, hold buffers 1.4%; late launch clocks (leaf slews up to 132 ps, arrivals to 656 ps)
48     top, detailed route         route       n/m        n/m       n/m     0         2,361  stopped after 95 minutes in its 18th pass (447, 409, 382, 303, then 2,361 markers): not converging; no ECO, final stage or sign-off
49     top, clock tree             cts         -43.3      -2.6      +9.9    n/m       n/m    34,069 cells; run 48's placement, leaf clusters of 12 sinks within 25 um (20 within 40 before); 750 hold buffers (1.5%), SLVT 17.4%; insertion spread 90.7 ps at SS
49     top, global route           groute      -69.2      -5.3      +10.1   0         n/m    after repair; 34,447 cells; 18 minutes; worst clock pin slew 98 ps (132 in run 48); hold buffers 1.9%, SLVT 18.6%; not routed
50     top, clock tree             cts         -46.3      -2.8      +10.1   n/m       n/m    run 48's placement; register groups (spine registers, table 0's capture registers) with roots of their own; insertion spread 18.0 ps at SS
50     top, global route           groute      -112.1     -6.4      n/m     0         n/m    after repair (-690 ps before); worst scan_in[2] into a chain's first register in the north band; north band 57 ps after the south; not routed
51     top, placement 25           placement   -9.0       -0.1      n/m     n/m       n/m    rst_q in the south band; SDC with the scan inputs false in the repair view
51     top, clock tree             cts         +6.6       0.0       +10.0   n/m       n/m    trunk buffers back at their planned places after the tree builder (55 um for the north branch's last); spread 12.3 ps
51     top, global route           groute      -133.8     -0.8      +10.5   0         n/m    after repair (-264 ps before); 33,757 cells; worst a scan link from the south band to the north band; north band 39 ps after the south; not routed
52     top, placement 26           placement   +0.7       0.0       n/m     n/m       n/m    32,828 cells; scan links into SI pins false in func, mbist and the repair view; SLVT 14.4%
52     top, clock tree             cts         -41.8      -0.5      +10.0   n/m       n/m    33,629 cells; group roots fed by taps beside the branch's last buffer; spread 15.8 ps; worst aclken into the bus staging registers
52     top, global route           groute      -60.5      -0.6      +10.0   0         n/m    after repair (-86.3 ps before); 33,846 cells; 13 minutes; worst north_rst into axi_rdata; north band 16 ps after the south; hold buffers 0.9%, SLVT 16.9%
52     top, detailed route         route       n/m        n/m       n/m     0         1      12,435 markers after the first pass, 1 from the 20th (M6 at u_bank1's south-east corner, as in runs 41 and 42); 56 minutes on 8 threads; RTL of 02c67e0 on run 48's partition
52     top, ECO                    eco         -46.2      -0.3      -4.3    0         1      685 Vt swaps, SLVT 19.9%
52     top, ECO repair             eco         -13.8      -0.0      +10.1   0         1      on the repair's read parasitics; second attempt (the first stopped in legalization); 143 hold buffers; its route 9,131 markers to 1; 50 minutes
52     top, hand-off views         final       -38.6      -0.2      +8.9    0         1      on the extracted parasitics; hold buffers 1.2%, SLVT 19.9%; worst u_update_queue.urgent[2] into u_bank3's request pins
53     top, global route           groute      -26.1      -0.7      +10.1   0         n/m    RTL of dd3015b (read mask beside the register block) on run 48's placement flow, separate build on 7 threads; 33,920 cells; worst north_rst and repair_pending into u_bank2's request pins
54     partition, clean rebuild    final       -9.0       -0.0      +9.1    0         0      make signoff on a clean clone of 0cac560, 7 threads; every stage's figures as run 48's; 67 minutes to the final views; LEF obstruction the whole outline
54     top, placement 27           placement   -7.7       -0.0      n/m     n/m       n/m    32,918 cells; RTL of dd3015b; 86 keep-out tracks beside the partitions; 280 repeaters beside the request muxes at the spine's north end (cell density 0.94 in a 5 um bin)
54     top, clock tree             cts         -55.9      -2.1      -48.4   n/m       n/m    33,732 cells
54     top, global route           groute      -19.2      -0.6      +9.9    0         n/m    after repair (-158.8 ps before); 33,896 cells; 11 minutes; global route resources 2.4% below run 52's (the partitions' whole outline obstructed)
54     top, detailed route         route       n/m        n/m       n/m     0         1,223  stopped in its 19th pass after 2 hours 6 minutes, not converging: 333 markers after the 17th pass, 1,223 after the 18th; one worker of 17 minutes; no ECO, final stage or sign-off
53     top, detailed route         route       n/m        n/m       n/m     0         1,080  run 53's global route (earlier blockages and LEF), 7 threads beside run 54: 279 markers after 16 passes, 267 after 17, 1,080 after 18, as run 54; stopped after 101 minutes
55     top, placement 28           placement   +2.9       0.0       n/m     n/m       n/m    run 54's build, BUFx6f beside the driving gates (0da7010); 32,908 cells; cell density 0.83 in the spine's north end bin (0.94 in run 54)
55     top, clock tree             cts         -55.9      -2.1      -48.4   n/m       n/m    33,719 cells
55     top, global route           groute      -20.5      -0.6      +10.1   0         n/m    after repair; 33,866 cells; 9 minutes; density 0.84 at the spine's north end
55     top, detailed route         route       n/m        n/m       n/m     0         0      10,336 markers after the first pass, 235 after the fourth, 6 after the sixth, 0 after the 13th; 26 minutes on 8 threads
56     partition, clean rebuild    final       -9.0       -0.0      +9.1    0         0      make signoff on a clean clone of 721db3f on a new machine, 7 threads; every figure as runs 48 and 54; 61 minutes to the final views
56     top, placement 29           placement   +2.9       0.0       n/m     n/m       n/m    32,908 cells; as run 55
56     top, clock tree             cts         -55.9      -2.1      -48.4   n/m       n/m    33,719 cells; registers' target 543.8 ps at SS
56     top, global route           groute      -19.1      -0.6      +10.0   0         n/m    33,883 cells (run 55: 33,866 and -20.5 ps on the same inputs)
56     top, detailed route         route       n/m        n/m       n/m     0         0      10,677 markers after the first pass, 0 after the 29th; 32 minutes on 8 threads
56     top, ECO                    eco         -60.6      -0.5      -3.4    0         0      503 Vt swaps
56     top, hand-off views         final       -85.0      -1.5      +8.4    0         0      sign-off -45.0 ps (S63); SLVT 18.9%, hold buffers 1.3%; own checks restarted the ECO stage (phony prerequisite), run stopped
57     top, placement 30           placement   -6.8       -0.0      n/m     n/m       n/m    run 56's build, the partition's early views with the clock layer's RC (7642c15); 32,911 cells
57     top, clock tree             cts         +3.6       0.0       +10.0   n/m       n/m    33,661 cells; registers' target 511.3 ps at SS
57     top, global route           groute      -2.7       -0.0      +10.0   0         n/m    34,267 cells; 9 minutes
57     top, detailed route         route       n/m        n/m       n/m     0         0      10,524 markers after the first pass, 0 after the ninth; 28 minutes on 8 threads
57     top, ECO                    eco         -30.1      -0.1      -4.3    0         0      661 Vt swaps; ECO repair -0.7 ps on its read parasitics
57     top, hand-off views         final       -44.2      -0.1      +11.5   0         0      sign-off -4.2 ps (S65); SLVT 19.8%, hold buffers 1.6%, 77.4% without fill of 178,767 um2
58     top, ECO repair again       eco         -0.7       -0.0      +11.5   0         0      run 57's routed top in a scratch folder, Vt swaps kept in place (5a64a5a): 969 nets routed again (1,899 in run 57), 1,371 s
58     top, hand-off views         final       -39.8      -0.1      -4.3    0         0      sign-off +0.2 ps (S66), hold +10.4 ps; the flow's final view reads FF hold -4.3 ps as run 57's read -4.6 ps
59     partition, clean rebuild    final       -9.0       -0.0      +9.1    0         0      make signoff on a clean clone of a8cca30, empty build folder; 459 s to the early views, 3,129 s to GDS; 52.0% of 33,025 um2, SLVT 7.1%, hold buffers 0.1%; sign-off +13.6 ps (S68)
59     top, placement 31           placement   -25.4      -0.0      n/m     n/m       n/m    32,744 cells; synthesis without FSM recoding (3,106 flops); SLVT 13.5%
59     top, clock tree             cts         +2.6       0.0       +10.4   n/m       n/m    33,411 cells; bands balanced to the partitions' shortest clock tree path: registers 442.0 to 460.2 ps at SS
59     top, global route           groute      +1.9       0.0       +10.0   0         n/m    33,567 cells; 558 s; SLVT 15.6%, hold buffers 0.6%
59     top, detailed route         route       n/m        n/m       n/m     0         0      0 markers after 14 passes; 2,424 s on 8 threads
59     top, ECO                    eco         -23.1      -0.0      +1.1    0         0      350 Vt swaps; the repair: 117 hold buffers, 11 resized, 845 nets routed again; +6.1 ps on its read parasitics
59     top, hand-off views         final       +7.4       0.0       +10.3   0         0      sign-off +3.8 ps (S69); flat +3.6 ps; SLVT 17.0%, hold buffers 0.9%, 77.3% without fill of 178,767 um2; 8,150 s for the whole make signoff
60     both, from run 59's build   eco         n/m        n/m       n/m     n/m       n/m    9cfd346 and 6315558 on a copy of run 59's build: the partition's repair stopped at once (EST-0104); stopped, and both commits reverted
61     partition, ECO again        eco         -9.0       -0.0      +9.1    0         0      copy of run 59's build, the repair's placement estimate after the fill is out (6c17da9): no EST-0104, no EST-0027; 7 slew buffers, 12 hold buffers; the second round of Vt swaps found nothing
61     top, ECO repair again       eco         +11.6      0.0       +10.0   0         0      on the read parasitics after the repair; 93 hold buffers (run 59: 117), 109 cells added or resized, 0 markers; 924 s
61     top, hand-off views         final       -14.8      -0.0      +10.4   0         0      sign-off +2.3 ps, hold +7.1 ps, no slew over the limit (S72)
62     partition, clean rebuild    final       -9.0       -0.0      +9.1    0         0      make signoff on a clean clone of 6c17da9, empty build folder; 527 s to the early views, 3,882 s to GDS; 52.0% of 33,025 um2, SLVT 7.1%, hold buffers 0.1%; sign-off +12.1 ps (S74)
62     top, placement 32           placement   -25.4      -0.0      n/m     n/m       n/m    32,744 cells, as run 59
62     top, clock tree             cts         +3.1       0.0       +10.2   n/m       n/m    33,413 cells; region tables' clocks at 462.9 and 473.3 ps at SS, registers' mean 449.5 ps (at most 10 ps ahead; 431.3 and 439.3 ps before)
62     top, global route           groute      -2.2       -0.0      +10.0   0         n/m    33,574 cells; 765 s (run 59: 558 s)
62     top, detailed route         route       n/m        n/m       n/m     0         0      0 markers after the 41st pass, one M2 short from the 12th to the 40th; 6,432 s on 8 threads (run 59: 14 passes, 2,424 s)
62     top, ECO                    eco         +4.8       0.0       +9.6    0         0      377 Vt swaps; the repair: 6 slew buffers, 128 hold buffers, 859 nets routed again, +9.5 ps on its read parasitics; the second Vt round: 6 cells to SLVT, -2.3 to +4.8 ps
62     top, hand-off views         final       +4.8       0.0       +9.6    0         0      flat -0.6 ps at SS (one endpoint); clock skew 98.5 ps across both levels; SLVT 17.0%, hold buffers 0.9%; 9,949 s from the start to the top's GDS
63     top, clock tree (stopped)   cts         -45.3      -2.6      +10.2   n/m       n/m    clean clone of f98d0b4: the repair view timed every input 80 ps later; upd_valid into the region filter at -45.3 ps on SLVT cells; stopped, the change reverted (bd01b28)
64     partition, clean rebuild    final       -9.0       -0.0      +9.1    0         0      make signoff on a clean clone of 397fb2d, empty build folder; 711 s to the early views, 4,808 s more to GDS; every sign-off figure as run 62 (S81)
64     top, placement 33           placement   -25.4      -0.0      n/m     n/m       n/m    32,752 cells (run 62: 32,744 from the same inputs)
64     top, clock tree             cts         +3.1       0.0       +10.2   n/m       n/m    33,421 cells (run 62: 33,413)
64     top, global route           groute      -13.8      -0.1      +10.0   0         n/m    33,574 cells; upd_valid into the region filter (run 62: -2.2 ps); 886 s
64     top, detailed route         route       n/m        n/m       n/m     0         0      0 markers after 17 passes; 3,673 s on 8 threads (run 62: 41 passes, 6,432 s)
64     top, ECO                    eco         +8.9       0.0       +10.4   0         0      353 Vt swaps; the repair: 8 slew buffers, 101 hold buffers; the second Vt round: none
64     top, hand-off views         final       +8.9       0.0       +10.4   0         0      sign-off +8.6 ps (S82); flat +8.6 ps; clock skew 93.2 ps across both levels; SLVT 16.8%, hold buffers 0.8%; 11,517 s for the whole make signoff
65     partition, clean rebuild    final       -16.2      -0.1      n/m     0         0      make signoff on a clean clone of 9b75d2a (budgets split on run 64's final layouts); 645 s to the early views, 5,909 s more to GDS; sign-off +15.6 ps, hold +9.8 ps (S87)
65     top, global route           groute      -1.4       -0.0      n/m     0         n/m    (run 64: -13.8 ps)
65     top, hand-off views         final       +10.7      0.0       +0.0    0         0      sign-off +10.7 ps, hold +0.02 ps at FF (S88); flat +5.1 ps; clock skew 86.0 ps across both levels; SLVT 17.6%, hold buffers 0.8%; 11,676 s for the whole make signoff; 5 rsp_region budgets broken
66     partition, clean rebuild    final       -16.2      -0.1      n/m     0         0      make signoff on a clean clone of d2bee1b; 956 s to the early views, 9,790 s more to GDS (the ECO repair's route stopped once on DRT-1231 and passed again); every sign-off figure as run 65 (S92)
66     top, global route           groute      +7.4       0.0       +10.3   0         n/m    33,474 cells; SLVT 15.5%, hold buffers 0.6%; 851 s
66     top, detailed route         route       n/m        n/m       n/m     0         0      0 markers after 11 passes; 5,519 s on 8 threads
66     top, ECO                    eco         -35.4      -0.0      +10.0   0         0      289 Vt swaps; the repair: 152 cells added or resized, 945 nets routed again (4,321 s); the second Vt round: 8 swaps, 3 endpoints into u_bank3/req_set[2] left at -35.4 ps with the 40 ps partition margin
66     top, hand-off views         final       +4.6       0.0       +4.2    0         0      sign-off +4.6 ps, hold +4.2 ps at FF (S93); one pin over the slew limit; flat -32.8 ps at SS (one endpoint), hold +4.238 ps; clock skew 87.5 ps; SLVT 16.7%, hold buffers 0.9%; 14 of 17 make signoff steps
67     top, last ECO step          reroute     +3.9       0.0       +11.3   0         0      on run 66's ECO database at dd05ee7: 10 nets routed again on M5 to M7 (1 over 272 ps of slew, 9 long nets on the two paths below 10 ps at SS), 0 markers after 6 passes; 2,514 s on 8 threads
67     top, hand-off views         final       +9.2       0.0       +5.1    0         0      sign-off +9.2 ps, hold +5.1 ps at FF (S95); no pin over the slew limit; flat +9.028 ps at SS, hold +5.051 ps, met in all nine sessions; clock skew 87.6 ps; SLVT 16.7%, hold buffers 0.9%; 15 of 16 make signoff steps (budgets fail)
=====  ==========================  ==========  =========  ========  ======  ========  =====  ==============================

n/m: not measured at this stage. Hold is the worse of the two corners (FF
here), after the clock tree. Further rows are added by each later run;
run records follow below the bench and sign-off table.

=====  ================================================  =========================================================
no.    sign-off run                                      result
=====  ================================================  =========================================================
S1     top ``--only bench``, first bench                 12 of 15 items; 885 s, of which 14 minutes C++ compile
S2     top ``--only bench``                              15 of 15; 105 s; 1,630 lookups/kcycle, latency 7, march 2,565 cycles
S3     top ``--only mutants``                            22 of 30 caught (26 needed); control passed; 518 s
S4     partition ``--only bench,mutants``                bench 15 of 15; 24 of 30 caught (26 needed); 384 s
S5     both levels ``--early``, first                    sdc failed (partition: no port entries; top: upd_ready in an input list)
S6     both levels ``--early``                           PARTIAL, every judged check passed
S7     top ``--only lock,design,bench,mutants``          bench 15 of 15; mutants 28 of 30 (control 18 of 20) with the directed bench; 7 min
S8     partition ``--only lock,design,bench,mutants``    bench 15 of 15; mutants 30 of 30 (control 20 of 20) with the directed bench; 3.5 min
S9     ``.ci/run`` on a clean clone of 765b6e3           9 of 9 steps passed in 18 minutes (function sign-off beside the partition's flow)
S10    top ``--only lock,design,bench`` at 75388b5       15 of 15; 1,630 lookups/kcycle, latency 7, march 2,566 cycles
S11    both levels ``--only mutants,coverage``           top 30 of 30 (control 20 of 20), bench alone 76.7%; lines 100%, branches 99.7%; partition 30 of 30, 100%
S12    both levels ``--early``                           PARTIAL, every judged check passed (top on run 11's synthesis, partition on run 7's layout with the derived budgets)
S13    own netlist simulations, placed netlists          scan shift through all chains, MBIST march (2,565 cycles, RTL before a124ad4), four-state reset: pass
S14    ``.ci/run`` on a clean clone of dc26dae           9 of 9 steps passed in 27 minutes, beside a detailed route on six threads
S15    ``.ci/run`` on a clean clone of 16c2d53           9 of 9 steps passed in 20 minutes (partition flow 807 s, top function sign-off 303 s)
S16    top bench alone, ``--only bench,mutants``         bench 15 of 15; 30 of 30 caught (1 others proved equivalent), control 19 of 20; 898 s
S17    partition, full sign-off on run 28                FAIL: 24 passed; slack -69.0 ps, electrical (port buffers), gatesim, record failed
S18    partition ``--only gatesim`` on run 28            24 of 24: synthesis and final netlists, with the reset-gated checks and fault targets found in the netlist
S19    ``.ci/run`` on a clean clone of ba51610           9 of 9 steps passed in 19 minutes (partition flow 803 s, top function sign-off 442 s)
S20    partition, full sign-off on run 28, recorded      25 passed (gatesim 24 of 24); slack -69.0 ps and port buffers open; figures in runs/signoff.csv
S21    top, function checks and coverage (``--only``)    region tables' kept index (fecb196): bench 15 of 15, mutants and coverage pass; 1,614 lookups/kcycle
S22    partition, full sign-off on run 36, recorded      23 passed (gatesim 24 of 24, lvs, ir); routing and drc (one M4 spacing), electrical (4 slews 0.7 ps over) failed; slack -58.7 ps open
S23    ``.ci/run`` on a clean clone of 5f14533           9 of 9 steps passed in 20 minutes (partition flow 889 s, top function sign-off 516 s, coverage included)
S24    partition, layout checks, run 36 after its ECO    recorded; lvs, equiv, structure, placement, clocks and electrical's 19 items pass (slews cleared); routing, drc (one M4 spacing) and slack (-58.7 ps) open
S25    ``.ci/run`` on a clean clone of 132c485           9 of 9 steps passed in 20 minutes (partition flow 772 s, top function sign-off 441 s, coverage included)
S26    partition, full sign-off after its ECO            OPEN (run 36): 25 passed (electrical, lvs, ir, gatesim 24 of 24, record); open: routing, drc (one M4 spacing), slack (-58.7 ps); 45 minutes on 6 threads
S27    top, function checks and size (``--only``)        6 of 6 pass: bench 15 of 15, 1,614 lookups/kcycle, latency 7, march 2,566; lines 100%, branches 99.7%; mutants 30 of 30, control 19 of 20 by the bench alone
S28    top, full sign-off on run 41 (first GDS)          not finished at the end of the session: 17 pass; slack, ir, clocks, rtl fail; structure, equiv, lvs failed on causes since fixed
S29    top ``--only structure,equiv,lvs,drc``            corrected GDS and listed allowances: structure 7 of 7, lvs 7 of 7; equiv and drc not finished
S30    own checks on the ECO databases of 36 and 41      structure passes at both levels; clock tree 552.2 ps, skew 85.4 ps; scan, MBIST, reset pass; flat timing 3 of 9 sessions pass
S31    top ``--only rtl``, two configurations            both stopped on the configuration: a macro pin in [[inserted]] ports is no port; [[retimed]] on record_way needs random runs that move cur_mask; both withdrawn
S32    ``make signoff`` on 36 and 41                     partition OPEN as S26 (25 passed; routing, drc, slack open); own checks as S30; the top's run stopped after 4 minutes for the ECO repair
S33    top alone by ``make signoff``, run 42             21 passed; open: slack (-12.2 ps), ir, routing, levels; equiv, rtl, drc, clocks failed on stale pending rows; record had no row; own checks pass, flat timing 6 of 9 sessions pass
S34    ``.ci/run`` on a clean clone of 5d07d0e           9 of 9 steps passed in 24 minutes, beside the top's sign-off on 10 threads
S35    top ``--only equiv,rtl,clocks``, rows removed     3 of 3 pass: equiv 6 of 6, rtl 6 of 6 (every register matched), clocks 15 of 15 (slew cleared)
S36    top, full sign-off on run 42, recorded            OPEN: 25 passed (drc on 370 sampled windows, equiv, rtl, clocks); open: slack (-12.2 ps), ir (2.11%), routing (M6 short), levels; 16 figures to signoff.csv; 76 minutes on 12 threads
S37    ``.ci/run`` on a clean clone of bcdd5c7           9 of 9 steps passed in 19 minutes
S38    top ``--only coverage``, twice on 1d54647         both pass with the same figures as S27 and S36: lines 958 of 958, branches 393 of 394 (99.746%), own bench alone 99.2%; every point's count equal
S39    partition ``--only slack,routing``, run 44        routing passes (the M4 marker gone); slack fails: setup -5.6 ps on req_set[6] at SS, hold -1.8 ps on one scan path at FF; 15 minutes on 6 threads
S40    partition, full sign-off on run 44, recorded      FAIL: 26 passed (routing, drc, ir, lvs, equiv, gatesim, coverage, mutants, goals); setup +22.8 ps with the second split; open: hold -1.8 ps (one scan path); failed: electrical, 50 slews over 320 ps at SS (334.6 ps); 15 figures to signoff.csv; 45 minutes on 6 threads
S41    ``.ci/run`` on a clean clone of 6fec62c           9 of 10 steps passed in 17 minutes; the pin-track check's bad case looked for the landing at run 36's coordinates, which the lower core moved (fixed in the next commit)
S42    ``.ci/run`` on a clean clone of 1178ba1           10 of 10 steps passed in 21 minutes, beside the partition's sign-off S40 on 6 threads (partition flow 938 s, pin tracks 46 s)
S43    ``.ci/run`` on a clean clone of cc1a3f7           10 of 10 steps passed in 20 minutes (partition flow 779 s, pin tracks 28 s)
S44    partition, full sign-off on run 47                FAIL: 25 passed (routing, drc, ir, lvs, equiv, gatesim, coverage, mutants, goals; electrical 19 of 20, every slew within 320 ps, the 20th the stale pending row); open: slack, -18.7 ps on repair_req at SS (830 ps output budget); hold +10.1 ps; record failed on the unrecorded setup figure; 19 minutes on 6 threads
S45    partition ``--only slack --record``, run 47       OPEN as S44 (-18.7 ps on repair_req, hold +10.1 ps); setup and hold figures written to runs/signoff.csv
S46    top, function groups (``--only``), 3922b87        bench 15 of 15 (1,614 lookups/kcycle, latency 7, march 2,566); mutants 30 of 30, control 19 of 20 (survivor 93); lines 100%, branches 99.2% by the own bench alone; 15 minutes at -j 4
S47    top ``--early`` on run 48's synthesis (02c67e0)   PARTIAL, every judged check passed (sdc 29 of 29, exceptions 3 of 3)
S48    partition, full, run 48 (make signoff steps)      FAIL: 26 checks pass; slack failed only on the stale pending row (setup +12.4 ps), record on the earlier setup figure; 16.5 minutes at -j 6
S49    partition, full, run 48, ``--record``             SIGNOFF PASS, 27 checks pass (lock, frozen, antenna, rebuilt, levels, faults not applicable; record written); setup +12.4 ps at SS, hold +9.9 ps at FF, IR 0.35% VDD and 0.38% VSS; 20 minutes at -j 6
S50    ``.ci/run`` on a clean clone of 1b6bb61           10 of 10 steps passed in 11.3 minutes, with an empty HOME
S51    ``.ci/run`` on a clean clone of 0b323d1           10 of 10 steps passed in 10.0 minutes, with an empty HOME
S52    top, function groups (``--only``), dd3015b        bench 15 of 15 (1,614 lookups/kcycle, latency 7, march 2,566); mutants 30 of 30, control 19 of 20 (survivor 93); lines 100%, branches 99.2% by the own bench alone; 16 minutes at -j 6
S53    top ``--only`` layout, power, timing, run 52      setup +1.4 ps at SS (func, mbist), hold +5.1 ps at FF; IR 0.65% VDD, 0.71% VSS; clocks 15 of 15, electrical 19 of 19, placement, grid, power pass; slack, ir, levels fail only on their stale pending rows; routing open (one M6 marker); 30 minutes at -j 14
S54    ``.ci/run`` on a clean clone of f39b810           10 of 10 steps passed in 11 minutes, with an empty HOME
S55    top ``--only`` 13 static groups, run 52           FAIL: macros, lef/btb_bank: the final LEF's 12 obstructions differ from the early one in the top's database (0.421 against 0.517 um at the south edge); lock, design, size, structure, crossings, parasitics, corners pass; goals in error, its figures not measured by --only; 8 minutes at -j 4
S56    top ``--only sdc,constrained,exceptions``         run 52: exceptions fail, the false path to the scan_out ports matches no path (its audit: 32 paths through the partitions' scan_in, 8 from the scan_in ports, 0 to scan_out); sdc 29 of 29, constrained 26 of 26; 12 minutes at -j 6
S57    top ``--only exceptions``, twice, run 52          with the scan_in line taken out instead: the scan_out line still matches nothing; with the scan_out line taken out (0cac560): 3 of 3 pass, 15 exceptions, 7,786 excepted endpoints
S58    partition, ``make signoff``, run 54               SIGNOFF PASS, 28 checks pass (lock, frozen, antenna, rebuilt, levels, faults not applicable); record 17 of 17, every figure as S49: setup +12.4 ps at SS, hold +9.9 ps at FF, IR 0.35% VDD and 0.38% VSS; 19 minutes at -j 6
S59    partition ``--release``, run 54                   SIGNOFF PASS, 28 checks pass, on the same build in a folder of its own, beside the top's route; 18 minutes at -j 6
S60    ``.ci/run`` on a clean clone of 5230eca           10 of 10 steps passed in 8.3 minutes, with an empty HOME, beside run 55's ECO repair
S61    partition, ``make signoff``, run 56               SIGNOFF PASS, 28 checks pass; record 17 of 17, every figure as S49 and S58; 19 minutes at -j 6
S62    partition ``--release``, run 56                   SIGNOFF PASS, 28 checks pass, in a folder of its own; 17 minutes at -j 6
S63    top ``--only slack``, run 56                      FAIL: setup -45.0 ps at SS in func and mbist (update_history[6] into u_bank2/req_valid, 14 endpoints), lkp1_ready -6.0 ps; hold +3.0 ps
S64    ``.ci/run`` on a clean clone of 7642c15           10 of 10 steps passed in 9.3 minutes, with an empty HOME, beside run 57's route
S65    top, ``make signoff``, run 57, recorded           FAIL: 24 passed; slack -4.2 ps (one endpoint), ir 5.04% on VSS, drc M4.W.3 (7,292), rtl 67 registers; levels, goals, lvs, equiv, routing pass; 33 minutes at -j 10
S66    top ``--only slack``, run 58 (scratch)            PARTIAL, slack passes: setup +0.2 ps at SS in func and mbist, hold +10.4 ps at FF; 8 minutes at -j 2
S67    ``.ci/run`` on a clean clone of a8cca30           12 of 12 steps passed in 14.8 minutes, with an empty HOME, beside run 59's layout
S68    partition, ``make signoff``, run 59, recorded     SIGNOFF PASS, 27 checks pass (record not compared: written); setup +13.6 ps at SS, hold +9.95 ps at FF, IR 0.35% / 0.38%; 1,113 s at -j 6
S69    top, ``make signoff``, run 59, recorded           FAIL: 26 passed; electrical fails (one pin at 338.9 ps of slew at SS, wire16006/A); drc open (M4.W.3, 7,362, 'tool:' row); slack +3.8 ps, hold +6.5 ps, IR 0.65% / 0.71%, rtl 3,120 of 3,120; 43 minutes at -j 10
S70    partition ``--release``, run 59                   SIGNOFF PASS, 28 checks pass, record 17 of 17, in a folder of its own; 28 minutes at -j 5 beside the top's sign-off
S71    ``.ci/run`` on a clean clone of f9115fd           12 of 12 steps passed in 11.6 minutes, with an empty HOME (code as a8cca30)
S72    top ``--only electrical,slack``, run 61           FAIL only on the stale pending row: electrical 19 of 20, no pin over the slew limit; slack 54 of 54, setup +2.3 ps at SS, hold +7.1 ps at FF; 8 minutes at -j 4
S73    ``.ci/run`` on a clean clone of 6c17da9           12 of 12 steps passed in 13.7 minutes, with an empty HOME, beside run 62's layout
S74    partition, ``make signoff``, run 62, recorded     SIGNOFF PASS, 27 checks pass (record written); setup +12.1 ps at SS, hold +9.7 ps at FF, IR 0.35% / 0.38%; 1,325 s at -j 6
S75    partition ``--release``, run 62                   SIGNOFF PASS, 28 checks pass, record 17 of 17, in a folder of its own; at -j 5 beside the top's layout
S76    top, ``make signoff``, run 62, recorded           stopped in drc after electrical failed only on the stale pending row for the slew (19 of 20, no pin over the limit); slack 54 of 54, setup +9.2 ps
S77    top, run 62's build at 922839f, recorded          SIGNOFF OPEN: 27 pass, drc open (M4.W.3, 7,466, 'tool:' row); setup +9.2 ps at SS, hold +8.8 ps at FF, IR 0.65% / 0.71%, electrical 19 of 19; 2,207 s at -j 12
S78    ``.ci/run`` on a clean clone of e3abb4f           12 of 12 steps passed in 10.0 minutes, with an empty HOME
S79    ``.ci/run`` on a clean clone of 6ea8430           12 of 12 steps passed in 10.0 minutes, with an empty HOME
S80    ``.ci/run`` on a clean clone of f98d0b4           12 of 12 steps passed in 13.9 minutes, with an empty HOME
S81    partition, ``make signoff``, run 64, recorded     SIGNOFF PASS, 27 pass; every figure as S74 (setup +12.1 ps, hold +9.7 ps, IR 0.35% / 0.38%); 1,741 s at -j 6
S82    top, ``make signoff``, run 64, recorded           SIGNOFF OPEN: 27 pass, drc open (M4.W.3, 7,362, 'tool:' row); setup +8.6 ps at SS, hold +8.6 ps at FF, IR 0.65% / 0.71%, electrical 19 of 19
S83    partition ``--release``, run 64                   SIGNOFF PASS, 28 checks pass, record 17 of 17, in a folder of its own; 2,600 s at -j 4
S84    top ``--release``, run 64                         SIGNOFF FAIL on drc alone (M4.W.3, 7,362, the 'tool:' row, which holds no item open under the release bars); 28 pass, record 18 of 18; 3,487 s at -j 10
S85    ``.ci/run`` on a clean clone of 3d154eb           12 of 12 steps passed in 16.2 minutes, with an empty HOME, beside S84
S86    ``.ci/run`` on a clean clone of 24ddb8d           12 of 12 steps passed in 13.7 minutes, with an empty HOME
S87    partition, ``make signoff``, run 65, recorded     SIGNOFF PASS, 27 pass; setup +15.6 ps, hold +9.8 ps, IR 0.35% and 0.39%
S88    top, ``make signoff``, run 65, recorded           SIGNOFF OPEN, 27 pass, drc open ('tool:' row, 7,310 M4.W.3 markers); setup +10.7 ps, hold +0.02 ps
S89    top ``--only bench``, old RTL, new bench          FAIL: resets, mbist_exit and random fail on the old RTL with the new bench and model (pred0_valid dut 0 model 1; no prediction in the cycle after A+6, by rst_n and by the MBIST exit)
S90    top function, d2bee1b                             lock, design, bench 15 of 15, coverage (lines 100%, branches 99.2% by its own bench), mutants 30 of 30 and 19 of 20 control (survivor 93)
S91    top ``--early``, run 66's synthesized top         exceptions 2 of 2, constrained 16 of 16, sdc 29 of 29, with mbist_en free in func
S92    partition, ``make signoff``, run 66, recorded     SIGNOFF PASS, 27 pass; every figure as S87 (setup +15.6 ps, hold +9.8 ps, IR 0.35% and 0.39%); 2,606 s at -j 6
S93    top, ``make signoff``, run 66, recorded           SIGNOFF FAIL: 26 pass, electrical 10 of 19 (wire12563/A 387.6 ps against 320 ps), drc open ('tool:' row, 7,392 M4.W.3 markers); setup +4.6 ps, hold +4.2 ps, IR 0.65% / 0.71%
S94    ``.ci/run`` on a clean clone of 7bed0f4           12 of 12 steps passed in about 20 minutes, with an empty HOME
S95    top, ``make signoff``, run 67, recorded           SIGNOFF OPEN: 28 pass, drc open ('tool:' row, 7,392 M4.W.3 markers); setup +9.2 ps at SS, hold +5.1 ps at FF, IR 0.65% / 0.71%, electrical 19 of 19; 5,434 s at -j 10
S96    ``.ci/run`` on a clean clone of 61b2234           12 of 12 steps passed in 19.1 minutes, with an empty HOME
=====  ================================================  =========================================================

Run records
-----------

.. include:: records.rst
