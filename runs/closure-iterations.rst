Closure iterations that stopped
===============================

Between the corrected port model and the release, six runs of the layout flow stopped at a
stage's own gate or error, and one release attempt stopped in make. Each decided a change that
the later runs carry. Figures are the flow's own (slow corner unless named).

=================== ============= ================================================= ==========================================
Run                 Stopped at    What the reports said                             Change that followed
=================== ============= ================================================= ==========================================
bus-release-1       clock tree    ``ODB-1200``: the sampling registers' clock pins  the sampling registers are moved to one
                                  lay on different leaf nets, so one delay chain    leaf net before their delay chain is
                                  could not be inserted before them                 inserted
bus-release-2       global route  hold -1.639 ns at the ``mem_ad`` pins; at the     one drive and release register per pad
                                  clock tree the enable through one OR gate took    (RTL), a delay chain and buffer on every
                                  5.65 ns to the pad over a 700 µm net              bus output
bus-release-3       global route  bus windows 100 to 800 µm apart per bit: release  each output chain is centred in its
                    (stopped)     -0.07/+0.11 ns, ``mem_ale`` +1.25/-0.64 ns        window by one delay cell at a time
bus-centred-1       global route  setup -0.336 ns on ``gpio[15]`` in scan shift     falling-edge flop first in its chain;
                                  (the falling-edge flop last in chain 7), hold     centring again on global routes
                                  -0.331 ns at ``mem_ad[0]`` on global routes
bus-centred-2       finish        202,862 supply pins unconnected: the ECO had      the ECO holds only signal port nets;
                                  held every port net, supplies too, against        its extraction is read by the timer
                                  change; its extraction was not read for timing    (``-for_timing``)
bus-centred-3       ECO           ``mem_we_n``'s pad pin was driven by a repair     the centring walks back through repair
                                  buffer, not its delay chain; run again with that  buffers; port nets get no wire after
                                  mended, the ECO read -2.27 ns at ``mem_wait``,    every extraction, as in the sign-off
                                  1.62 pF of bond pad counted as wire
release-attempt-1   make          ``No rule to make target '/final.def'``: the      the layout-file rules follow the
                                  rules for top-layer and port-nets named           includes
                                  ``LAYOUT_DIR`` before it was set
=================== ============= ================================================= ==========================================

The clock tree of bus-centred-1 was also the first with the tree buffers placed by their loads:
the clock-pin slew at the typical corner fell from 434 to 137 ps there (run record "Clock tree
placed by its loads"). The release attempt was started again from a fresh clone of the fixed
commit (run record "Release 1.0 sign-off").
