Timing on the sign-off's parasitics
===================================

Up to release 1.0 the flow timed its routed stages on the router's own extraction, and every
corner on nominal capacitance. In the release run the fault monitor's worst path read +0.547 ns
at the slow corner in the flow and -0.171 ns at sign-off, so neither the router's repair nor the
ECO ever worked on it.

Cause
-----

Sign-off extracts the routed layout once with OpenROAD, the kit's one set of extraction rules
(a nominal model) and the technology LEF's resistance of each cut (22 Ω for Cont, 20 Ω for
Via1 to Via4, 4 Ω for TopVia1, 2.2 Ω for TopVia2). It then reads the slow corner with that
capacitance times 1.12 and the fast corner with it times 0.88, and resistance unchanged: its
SPEF of each corner differs from the nominal one in the line ``*C_UNIT 1.12 PF`` or
``*C_UNIT 0.88 PF`` alone. ``signoff help timing`` sets this under corners and parasitics
("slow with max RC, fast with min RC ... IHP its flow's (both about 11% from nominal)").

The router's extraction of the release database, set beside sign-off's nominal SPEF net by
net (50,194 nets in both):

======================================== ===================== ==================
Figure                                   router's extraction   sign-off
======================================== ===================== ==================
total capacitance                        1,069.4 pF            1,052.9 pF
median ratio of a net's capacitance      1.02                  1
median ratio of a net's resistance       0.19                  1
======================================== ===================== ==================

Its capacitance is within 2%, but each net has about a fifth of the resistance. On one of the
monitor's nets the router's network has 4 Ω from the driver's pin to the wire and 41 Ω to the
far load, where sign-off's has 40 Ω in the driver's two cuts, 93 Ω of wire and 20 Ω in the
load's cut. The router's options for resistance from the technology LEF and for its older
extraction engines came no closer (median ratio 0.48 at best). On top of that, the flow read
the slow corner with 12% less capacitance than sign-off.

Fix
---

Every routed stage is now extracted as sign-off extracts it: ``flow/extract.tcl``, run by
OpenROAD on the stage's DEF, with the same rules and the technology LEF's cut resistances. The
corners are formed from that nominal SPEF by ``scripts/spef_scale.py`` (capacitance times 1.12
for slow and 0.88 for fast). The ECO stage extracts so at the start of each of its rounds and at
its end, the final stage's reports and clock report read the corner's SPEF, and so do the bus
plan and the hand-off views. The router's extraction is no longer used, and the router's own
repair of the routed design, which could only work on it, was taken out of the routing stage;
the ECO stage does that repair instead.

Before routing, the estimates take the platform's values per layer (fitted to the same nominal
extraction) with the same factors on capacitance in each scene (``flow/wire_values.tcl``).

Comparison
----------

On the routed database of release 1.0, timed in one session a corner as sign-off does
(``flow/correlation.tcl``), beside the release run's sign-off tables, by
``scripts/correlation.py`` (``make correlation`` with ``CORRELATION_RUN`` set to the sign-off
run's folder). Before is the router's extraction at nominal capacitance, after the sign-off's
extraction with the corner's factor.

Setup at the slow corner, the sign-off's 20 worst endpoints (ns):

========================================= ======== =========== ==========
endpoint                                  sign-off flow before flow after
========================================= ======== =========== ==========
u_monitor.last_events[14]$_DFFE_PN0P_/D   -0.171   0.547       -0.173
u_cpu0.e_valid$_DFF_PN0_/D                0.196    0.579       0.197
u_monitor.idle_equal[2]$_DFF_PN1_/D       0.248    0.836       0.247
u_cpu1.u_e_payload.q[75]$_DFF_P_/D        0.320    0.569       0.319
u_cpu2.u_icache.u_data.u_macro/A_ADDR[8]  0.357    0.469       0.356
u_cpu2.e_valid$_DFF_PN0_/D                0.374    0.774       0.376
u_cpu2.u_icache.u_capture.q[30]$_DFF_P_/D 0.386    0.454       0.385
u_cpu2.u_icache.u_capture.q[31]$_DFF_P_/D 0.388    0.455       0.386
u_cpu2.u_icache.u_capture.q[27]$_DFF_P_/D 0.388    0.458       0.388
u_cpu2.u_icache.u_capture.q[14]$_DFF_P_/D 0.393    0.460       0.392
u_cpu2.u_icache.u_capture.q[12]$_DFF_P_/D 0.394    0.458       0.392
u_cpu2.u_icache.u_capture.q[13]$_DFF_P_/D 0.394    0.460       0.393
u_cpu2.u_icache.u_capture.q[28]$_DFF_P_/D 0.396    0.468       0.396
u_cpu2.u_icache.u_capture.q[25]$_DFF_P_/D 0.398    0.468       0.398
u_cpu2.u_icache.u_capture.q[19]$_DFF_P_/D 0.399    0.463       0.397
u_cpu2.u_icache.u_capture.q[26]$_DFF_P_/D 0.404    0.474       0.404
u_cpu2.u_icache.u_capture.q[29]$_DFF_P_/D 0.408    0.476       0.406
u_cpu1.u_e_payload.q[81]$_DFF_P_/D        0.409    0.543       0.408
u_cpu2.u_icache.u_capture.q[2]$_DFF_P_/D  0.414    0.476       0.412
u_cpu2.u_icache.u_capture.q[18]$_DFF_P_/D 0.415    0.483       0.415
========================================= ======== =========== ==========

Flow minus sign-off: before +0.062 to +0.718 ns (mean +0.173), after -0.002 to +0.002 ns.

Hold at the fast corner, the sign-off's 20 worst endpoints (ns):

================================================== ======== =========== ==========
endpoint                                           sign-off flow before flow after
================================================== ======== =========== ==========
u_cpu2.u_d_pc.q[6]$_DFF_P_/SCD                     0.055    0.054       0.055
u_voter.input_bundle[65]$_DFF_PN0_/D               0.063    0.055       0.063
u_cpu2.u_retire.u_payload.q[95]$_DFF_P_/SCD        0.068    0.080       0.068
u_cpu2.u_retire.u_payload.q[87]$_DFF_P_/D          0.080    0.091       0.080
u_cpu2.u_retire.u_payload.q[64]$_DFF_P_/SCD        0.081    0.094       0.081
u_cpu1.rd_addr[11]$_DFFE_PN0P_/SCD                 0.081    0.066       0.081
u_cpu1.u_regfile.g_word[9].word[8]$_DFF_PN0_/SCD   0.084    0.080       0.084
u_cpu2.u_retire.u_payload.q[4]$_DFF_P_/SCD         0.084    0.099       0.085
u_cpu2.u_retire.u_payload.q[63]$_DFF_P_/SCD        0.085    0.100       0.086
u_cpu2.u_retire.u_payload.q[2]$_DFF_P_/SCD         0.086    0.100       0.086
u_cpu2.u_retire.u_payload.q[102]$_DFF_P_/SCD       0.086    0.100       0.086
u_cpu0.u_icache.u_tag.u_macro/A_DIN[33]            0.087    0.119       0.088
u_cpu1.u_regfile.g_word[9].word[24]$_DFF_PN0_/SCD  0.088    0.090       0.088
u_cpu0.u_store_write.q[45]$_DFF_P_/SCD             0.089    0.093       0.089
u_cpu2.u_retire.u_payload.q[69]$_DFF_P_/SCD        0.089    0.103       0.089
u_cpu1.u_regfile.g_word[13].word[13]$_DFF_PN0_/SCD 0.090    0.100       0.089
u_cpu0.line_address[19]$_DFFE_PN0P_/SCD            0.091    0.107       0.090
u_cpu2.u_retire.u_payload.q[9]$_DFF_P_/SCD         0.091    0.109       0.091
u_cpu2.u_retire.u_payload.q[46]$_DFF_P_/SCD        0.091    0.105       0.091
u_cpu2.u_retire.u_payload.q[93]$_DFF_P_/D          0.091    0.106       0.091
================================================== ======== =========== ==========

Flow minus sign-off: before -0.016 to +0.031 ns (mean +0.009), after -0.000 to +0.001 ns.

Clock-pin slew at the typical corner under the sign-off's 10 worst leaves (ps):

====================== ===== ======== =========== ==========
leaf                   sinks sign-off flow before flow after
====================== ===== ======== =========== ==========
clkbuf_leaf_275__1515_ 8     177.3    160.4       177.4
clkbuf_leaf_239__1515_ 8     165.9    131.2       166.1
clkbuf_leaf_280__1515_ 8     159.1    144.2       159.4
clkbuf_leaf_244__1515_ 8     153.2    124.4       153.3
clkbuf_leaf_5__1516_   7     143.5    121.8       143.6
clkbuf_leaf_292__1515_ 8     133.8    123.0       133.9
clkbuf_leaf_273__1515_ 8     130.7    114.2       130.8
clkbuf_leaf_245__1515_ 8     130.7    112.8       130.8
clkbuf_leaf_243__1515_ 8     128.1    113.7       128.0
clkbuf_leaf_248__1515_ 8     127.3    108.7       127.4
====================== ===== ======== =========== ==========

The SPEF of the flow's extraction is the sign-off's byte for byte apart from its header (the
same total capacitance and resistance on all 50,194 nets). What remains, at most 2 ps of slack
and 0.3 ps of slew, comes from the two timers' delay calculation on the same files; it was not
traced further. The ECO's setup and hold margins are set from it (flow settings, section ECO).

Estimates before routing
------------------------

The estimates were not brought to the extraction. On the same routed database, placement
estimates read the monitor's endpoint at +1.19 ns with the platform's values and +0.74 ns with
the slow corner's factor, against -0.17 ns extracted. The estimates before routing therefore
still flatter long nets; the ECO on extracted wires is where such paths are closed.
