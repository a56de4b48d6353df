# kit
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $sram_dir/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $sram_dir/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef]
set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib]
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# floorplan
# The core is set by 50% utilization of the synthesized cells and macros, without the spares.
set core_utilization 0.50
set site CoreSite
set io_length 180
set bond_pad_size 70
set seal_ring_offset 70
# two 8 um rings with 3 um between them, 4 um off the core, and 1 um to spare before the pads
set ring_margin 24
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# macros and regions
set data_sram RM_IHPSG13_1P_512x32_c2_bm_bist
set tag_sram RM_IHPSG13_1P_64x64_c2_bm_bist
set pair_channel 50
set macro_halo 4
set macro_gap 30
set north_depth 500
set south_width_at_tags 800
set tag_slot 70
set central_channel 250
set region_spacing 60
set tag_band_margin 40
set north_gap 160
# cell area over guide area of the shared units that get a guide from their size
set guide_density 0.60
# The clock and reset logic is joined in its guide by the leaves of its clock tree, the forwarded
# clock's delay cells and the first buffers of the reset tree, twice its own area.
set clkrst_density 0.25

# spare cells
# The mix follows the synthesized cells of the units: after the flops, AOI22, inverters, buffers,
# NAND2, OAI21, AO21, XNOR2, NOR2, AOI21, XOR2 and AND2 are the most used. A cluster stands in one
# row, cells abutting, in this order. Each tie-low cell holds every input of the cells after it up
# to the next tie, at most eight, the fanout limit of the library.
set spare_cluster {
  sdff_0 sg13g2_sdfrbpq_1
  tie_0 sg13g2_tielo
  nand2_0 sg13g2_nand2_1
  nand2_1 sg13g2_nand2_1
  nor2_0 sg13g2_nor2_1
  nor2_1 sg13g2_nor2_1
  tie_1 sg13g2_tielo
  inv_0 sg13g2_inv_1
  inv_1 sg13g2_inv_1
  aoi22 sg13g2_a22oi_1
  buf1 sg13g2_buf_1
  buf2 sg13g2_buf_2
  tie_2 sg13g2_tielo
  aoi21 sg13g2_a21oi_1
  oai21 sg13g2_o21ai_1
  xor2 sg13g2_xor2_1
  tie_3 sg13g2_tielo
  ao21 sg13g2_a21o_1
  xnor2 sg13g2_xnor2_1
  and2 sg13g2_and2_1
  diode sg13g2_antennanp
  sdff_1 sg13g2_sdfrbpq_1
}
set spare_tie_fanout 8
# clusters by unit: about 2% of a unit's logic cells, and at least four in each shared guide but the
# clock and reset logic's, which may also take the memory port's; the voter's guide serves u_voter
# and u_mode. Each unit's clusters stand at the centres of its register groups, as a first placement
# without them finds them, and every register outside the SRAM pairs' channels within 200 um of one.
# Clusters keep 40 um from every macro.
set spare_clusters {u_cpu0 8 u_cpu1 8 u_cpu2 8 u_voter 5 u_mem 4 u_monitor 4 u_spi 4 u_clkrst 1}
set spare_reach 200
set spare_macro_keepout 40
# the metal revision's tie pairs, placed abutting before global placement
set revision_bits 4

# power grid
# Ring lines are given for TopMetal1, then TopMetal2. Beside a TopMetal2 line wider than 5 um the kit
# recommends 5 um of space (TM2.bR), so the TopMetal2 lines are narrowed to 7 um, and both rings still
# fit the 24 um between the core and the south pads.
set ring_widths {8 7}
set ring_spacings {3 5}
set ring_core_offset 4
set strap_width 6
set strap_pitch 60
set sram_strap_width 3
set sram_strap_pitch 20
set rail_width 0.44

# routing
set signal_layers Metal2-Metal5
set route_args [list -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1]
# fill cells alone, since decap cells break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set supply_layers {TopMetal1 TopMetal2}

# scan
set scan_chains_per_region 2
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# placement
set place_density 0.62
set setup_uncertainty 0.25
set derate_early 0.95
set derate_late 1.05

# clock tree
# Sign-off holds every clock pin to 150 ps of slew at the typical corner. The flow's figure, on the
# same extraction, came within 0.3 ps of sign-off's (run record "Timing on the sign-off's
# parasitics"), so the routed stages are held to 150 ps less that.
set clock_slew_limit_ps 149.7

# ECO
# On one routed database, the flow's timing on the sign-off's parasitics came within 2 ps of sign-off's
# at every one of the 20 worst setup endpoints (slow) and hold endpoints (fast), and within 0.3 ps of
# its clock-pin slew (run record "Timing on the sign-off's parasitics"). The ECO keeps that
# difference, rounded up to the 10 ps that the reports resolve, in hand.
set eco_setup_margin 0.01
set eco_hold_margin 0.01
set eco_slew_margin 10
set eco_cap_margin 10
set eco_rounds 3
