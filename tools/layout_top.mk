BUILD ?= build
RTL_COMMON ?= $(sort $(wildcard rtl/common/*.v))
RTL_SLICE ?= $(sort $(wildcard rtl/slice/*.v))
RTL_TOP ?= $(sort $(wildcard rtl/top/*.v))

TOP_BUILD := $(BUILD)/top
TOP_FLOW := flow/top
TOP_CONFIG ?= $(TOP_FLOW)/config.mk
TOP_CONFIG_FILES ?= $(TOP_CONFIG)
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_WORK := $(abspath $(TOP_BUILD)/work)
TOP_RESULTS := $(TOP_WORK)/results/asap7/rse_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/rse_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/rse_top/base
TOP_VIEWS := $(abspath $(TOP_BUILD)/views)
TOP_THREADS := 4

# netlist: the synthesis result, made by synthesis.mk
TOP_NETLIST ?= $(BUILD)/synth/rse_top/synth.v
CONSTRAINTS ?= constraints
TOP_SDC ?= $(CONSTRAINTS)/rse_top.func.sdc
TOP_SDC_SOURCES := $(TOP_SDC) $(CONSTRAINTS)/rse_top.sdc $(CONSTRAINTS)/rse_top.shared.sdc

# slice views: the routed slice's own hand-off views (abstract, and a timing
# model for each corner), built by the slice's flow ahead of the top
TOP_SLICE_VIEWS := $(BUILD)/slice/views
TOP_SLICE_SOURCES := $(addprefix $(TOP_SLICE_VIEWS)/,rse_slice.lef rse_slice_ss.lib rse_slice_ff.lib)
TOP_SLICE_GDS := $(BUILD)/slice/final/rse_slice.gds

TOP_CELLS := $(BUILD)/cells/approved.txt
TOP_DONT_USE_LIST := $(BUILD)/cells/dont_use.txt
TOP_PLACED_DEF := $(abspath $(TOP_BUILD)/rse_top_placed.def)
TOP_FINAL := $(TOP_BUILD)/final

# the approved list, and no SLVT in any repair at 1,050 MHz: the top's paths
# meet without it, and the placement repair otherwise spends it on the parser
# group paths, whose budget leaves no margin by design. -j1 keeps the steps of one call in
# order under make -j, as in the slice's flow
TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	WORK_HOME=$(TOP_WORK) \
	TOP_VIEWS=$(TOP_VIEWS) \
	OPENROAD_EXE=/usr/local/bin/laypnr \
	NUM_CORES=$(TOP_THREADS) \
	POST_DETAIL_ROUTE_TCL=$(abspath tools/route_eco_top.tcl) \
	DONT_USE_CELLS="$$(cat $(TOP_DONT_USE_LIST)) $(TOP_DONT_USE_MORE)"

TOP_DONT_USE_MORE ?= *x1p*_ASAP7* *xp*_ASAP7* ICG* *_ASAP7_75t_SL

# settings of the layout tool's timer for the project's own timing checks
TIMER_SETTINGS := $(abspath tools/timer_settings.tcl)

TOP_LAYPNR = laypnr -exit -no_init -threads $(TOP_THREADS)

# stage hash: inputs by content and the variables of config.mk that the
# stage reads; the stamp is rewritten only when the hash changes
define top_stamp
	@mkdir -p $(TOP_STAMPS)
	@{ sha256sum /dev/null $(2) | cut -c1-64; grep -hE '^export ($(3)) ' $(TOP_CONFIG_FILES) || true; echo '$(4)'; } \
		| sha256sum > $(TOP_STAMPS)/$(1).new
	@cmp -s $(TOP_STAMPS)/$(1).new $(TOP_STAMPS)/$(1).hash || mv $(TOP_STAMPS)/$(1).new $(TOP_STAMPS)/$(1).hash
	@rm -f $(TOP_STAMPS)/$(1).new
endef

.PHONY: top-views top-level-views top-netlist top-floorplan top-place top-report top-def top-picture \
	top-check top-clean top-stamps-force top-cts top-grt top-route top-final

top-stamps-force:

$(TOP_STAMPS)/views.hash: top-stamps-force $(TOP_SLICE_VIEWS)/rse_slice.lef
	$(call top_stamp,views,$(TOP_SLICE_SOURCES),,$(TOP_SLICE_SOURCES))

$(TOP_STAMPS)/synth.hash: top-stamps-force $(TOP_NETLIST)
	$(call top_stamp,synth,$(TOP_NETLIST) $(TOP_SDC_SOURCES) $(TOP_CELLS) $(TOP_DONT_USE_LIST),DESIGN_NAME|CORNER|CORNERS|SLOW_LIB_FILES|FAST_LIB_FILES|ASAP7_USE_VT|ADDITIONAL_LEFS|ADDITIONAL_LIBS,$(TOP_NETLIST) $(TOP_DONT_USE_MORE))

$(TOP_STAMPS)/floorplan.hash: top-stamps-force
	$(call top_stamp,floorplan,$(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/outline.tcl $(TOP_FLOW)/route_layers.tcl scripts/scan_swap.tcl,PRE_FLOORPLAN_TCL|POST_FLOORPLAN_TCL|FASTROUTE_TCL|MIN_ROUTING_LAYER|MAX_ROUTING_LAYER|MIN_CLK_ROUTING_LAYER,)

$(TOP_STAMPS)/macros.hash: top-stamps-force
	$(call top_stamp,macros,$(TOP_FLOW)/macros.tcl $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/outline.tcl,MACRO_PLACEMENT_TCL|MACRO_PLACE_HALO,)

$(TOP_STAMPS)/tapcell.hash: top-stamps-force
	$(call top_stamp,tapcell,$(TOP_FLOW)/tapcell.tcl $(TOP_FLOW)/outline.tcl,TAPCELL_TCL|MACRO_ROWS_HALO_X|MACRO_ROWS_HALO_Y,)

$(TOP_STAMPS)/pdn.hash: top-stamps-force
	$(call top_stamp,pdn,$(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/feed.tcl $(TOP_FLOW)/outline.tcl,PDN_TCL|POST_PDN_TCL,)

$(TOP_STAMPS)/global_place.hash: top-stamps-force
	$(call top_stamp,global_place,$(TOP_FLOW)/spine.tcl $(TOP_FLOW)/ports.tcl $(TOP_FLOW)/release.tcl $(TOP_FLOW)/outline.tcl scripts/scan_stitch_top.tcl,PLACE_DENSITY|GPL_[A-Z_]+|PRE_GLOBAL_PLACE_SKIP_IO_TCL|PRE_GLOBAL_PLACE_TCL|POST_GLOBAL_PLACE_TCL|TOP_SCAN_STITCH_TCL|CELL_PAD_IN_SITES_GLOBAL_PLACEMENT|DONT_BUFFER_PORTS,)

$(TOP_STAMPS)/resize.hash: top-stamps-force
	$(call top_stamp,resize,$(TOP_FLOW)/resize.tcl,PRE_RESIZE_TCL|TNS_END_PERCENT|MAX_FANOUT|SETUP_SLACK_MARGIN|SLEW_MARGIN|CAP_MARGIN,)

$(TOP_STAMPS)/detail_place.hash: top-stamps-force
	$(call top_stamp,detail_place,,CELL_PAD_IN_SITES_DETAIL_PLACEMENT|ENABLE_DPO|DPO_MAX_DISPLACEMENT,)

$(TOP_STAMPS)/repair.hash: top-stamps-force
	$(call top_stamp,repair,$(TOP_FLOW)/repair.tcl,TNS_END_PERCENT|SETUP_SLACK_MARGIN|CELL_PAD_IN_SITES_DETAIL_PLACEMENT|PRE_REPAIR_TIMING_POST_PLACE_TCL,)

$(TOP_STAMPS)/report.hash: top-stamps-force
	$(call top_stamp,report,$(TOP_FLOW)/report.tcl $(TOP_FLOW)/picture.tcl,,)

$(TOP_STAMPS)/cts.hash: top-stamps-force
	$(call top_stamp,cts,$(TOP_FLOW)/clock.tcl $(TOP_FLOW)/clock_repair.tcl $(TOP_FLOW)/clock_report.tcl $(TOP_FLOW)/modes.tcl $(TOP_SDC_SOURCES),PRE_CTS_TCL|CTS_[A-Z_]+|SKIP_CTS_REPAIR_TIMING|POST_CTS_TCL|TOP_SDC_FILE|SETUP_SLACK_MARGIN|HOLD_SLACK_MARGIN,)

$(TOP_STAMPS)/grt.hash: top-stamps-force
	$(call top_stamp,grt,$(TOP_FLOW)/route_repair.tcl $(TOP_FLOW)/route_layers.tcl $(TOP_FLOW)/clock_report.tcl,PRE_GLOBAL_ROUTE_TCL|GLOBAL_ROUTE_ARGS|SKIP_INCREMENTAL_REPAIR|POST_GLOBAL_ROUTE_TCL,)

$(TOP_STAMPS)/route.hash: top-stamps-force
	$(call top_stamp,route,tools/route_eco_top.tcl,PRE_DETAIL_ROUTE_TCL|POST_DETAIL_ROUTE_TCL|DETAILED_ROUTE_[A-Z_]+|FILL_CELLS|ROUTE_SETUP_MARGIN,)

$(TOP_STAMPS)/final.hash: top-stamps-force $(TOP_SLICE_GDS)
	$(call top_stamp,final,$(TOP_FLOW)/final_rc.tcl $(TOP_FLOW)/report_final.tcl $(TOP_FLOW)/clock_report.tcl $(TOP_SLICE_GDS),PRE_FINAL_REPORT_TCL|POST_FINAL_REPORT_TCL|ADDITIONAL_GDS|USE_FILL,)

# slice views
$(TOP_VIEWS)/rse_slice.lef: $(TOP_STAMPS)/views.hash
	@mkdir -p $(TOP_VIEWS)
	cp $(TOP_SLICE_VIEWS)/rse_slice.lef $@
	cp $(TOP_SLICE_VIEWS)/rse_slice_ss.lib $(TOP_VIEWS)/rse_slice_slow.lib
	cp $(TOP_SLICE_VIEWS)/rse_slice_ff.lib $(TOP_VIEWS)/rse_slice_fast.lib

$(TOP_VIEWS)/rse_slice_slow.lib $(TOP_VIEWS)/rse_slice_fast.lib: $(TOP_VIEWS)/rse_slice.lef

top-views: $(TOP_VIEWS)/rse_slice.lef

top-netlist: $(TOP_NETLIST)

# stages, each keeping its database; the netlist reader takes no parameters on
# a hardened block, so the slice's CONTAINERS, checked equal to the one it is
# hardened with, is dropped from its instances
$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST) $(TOP_CELLS) $(TOP_VIEWS)/rse_slice.lef $(TOP_STAMPS)/synth.hash
	@mkdir -p $(TOP_RESULTS)
	@if grep -E '^\s*rse_slice #' $(TOP_NETLIST) | grep -vq "CONTAINERS(32'sh00000010)"; then \
		echo "$(TOP_NETLIST): a slice is built with another CONTAINERS than its hardened 16"; exit 1; fi
	sed -E "s/^(\s*rse_slice) #\(\.CONTAINERS\(32'sh00000010\)\)/\1/" $(TOP_NETLIST) > $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth

$(TOP_RESULTS)/2_1_floorplan.odb: $(TOP_STAMPS)/floorplan.hash $(TOP_RESULTS)/1_synth.odb
	$(TOP_ORFS) do-2_1_floorplan

$(TOP_RESULTS)/2_2_floorplan_macro.odb: $(TOP_STAMPS)/macros.hash $(TOP_RESULTS)/2_1_floorplan.odb
	$(TOP_ORFS) do-2_2_floorplan_macro

$(TOP_RESULTS)/2_3_floorplan_tapcell.odb: $(TOP_STAMPS)/tapcell.hash $(TOP_RESULTS)/2_2_floorplan_macro.odb
	$(TOP_ORFS) do-2_3_floorplan_tapcell

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/pdn.hash $(TOP_RESULTS)/2_3_floorplan_tapcell.odb
	$(TOP_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_STAMPS)/global_place.hash $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/3_4_place_resized.odb: $(TOP_STAMPS)/resize.hash $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_ORFS) do-3_4_place_resized

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/detail_place.hash $(TOP_RESULTS)/3_4_place_resized.odb
	$(TOP_ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

$(TOP_RESULTS)/3_6_place_repair_timing.odb: $(TOP_STAMPS)/repair.hash $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) do-3_6_place_repair_timing

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_6_place_repair_timing.odb

# the stock tree step reads the detailed placement, not the repaired one: the
# tree step repairs setup and hold itself once the clocks are propagated
$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.hash $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) do-4_1_cts do-4_cts

# judge overflow and timing here before the detailed route is started
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt.hash $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route.hash $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# extraction and timing at both corners, then the GDS merged with the slices'.
# The slice's GDS is taken as its flow left it, never rebuilt from here: it
# enters only the stage hash
$(TOP_FINAL)/rse_top.gds: $(TOP_STAMPS)/final.hash $(TOP_RESULTS)/5_route.odb
	@test -s $(TOP_SLICE_GDS) || { echo "$(TOP_SLICE_GDS): no slice GDS to merge"; exit 1; }
	$(TOP_ORFS) do-final
	$(TOP_ORFS) do-gds
	@mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/rse_top.def
	cp $(TOP_RESULTS)/6_final.gds $@

# the top's own hand-off views: abstract, and a timing model and parasitics
# for each corner, each corner in a session of its own with the slice's view
# of that corner. The model is written from the functional constraints with
# scan_en free, as the slice's is, so that it holds the shift arcs too
TOP_LEVEL_VIEWS := $(abspath $(TOP_BUILD)/level_views)
TOP_VIEW_SDC := $(CONSTRAINTS)/rse_top.sdc
TOP_SLICE_CORNER_LIBS := SS $(abspath $(TOP_SLICE_VIEWS))/rse_slice_ss.lib \
	TT $(abspath $(TOP_SLICE_VIEWS))/rse_slice_tt.lib FF $(abspath $(TOP_SLICE_VIEWS))/rse_slice_ff.lib

$(TOP_STAMPS)/level_views.hash: top-stamps-force $(TOP_SLICE_VIEWS)/rse_slice.lef
	$(call top_stamp,level_views,flow/views.tcl $(TOP_VIEW_SDC) $(CONSTRAINTS)/rse_top.shared.sdc $(TOP_SLICE_VIEWS)/rse_slice_tt.lib,,)

$(TOP_LEVEL_VIEWS)/rse_top.lef: $(TOP_STAMPS)/level_views.hash $(TOP_FINAL)/rse_top.gds
	@mkdir -p $(TOP_LEVEL_VIEWS)
	for corner in SS TT FF; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=7_views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DESIGN=rse_top VIEW_SDC=$(TOP_VIEW_SDC) \
	    VIEW_BLOCK_LIBS='$(TOP_SLICE_CORNER_LIBS)' VIEWS_DIR=$(TOP_LEVEL_VIEWS) || exit 1; \
	done
	cp $(TOP_RESULTS)/6_final.v $(TOP_LEVEL_VIEWS)/rse_top.v

top-level-views: $(TOP_LEVEL_VIEWS)/rse_top.lef

top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_FINAL)/rse_top.gds

# timing, congestion and the placed DEF for the early sign-off run
$(TOP_PLACED_DEF): $(TOP_STAMPS)/report.hash $(TOP_RESULTS)/3_6_place_repair_timing.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/report.tcl) RUN_LOG_NAME_STEM=3_top_report \
		PLACED_DEF=$(TOP_PLACED_DEF)
	@cat $(TOP_REPORTS)/3_top_paths.rpt $(TOP_REPORTS)/3_top_tns.rpt

top-report top-def: $(TOP_PLACED_DEF)

TOP_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef) \
	$(TOP_VIEWS)/rse_slice.lef

top-check: $(TOP_PLACED_DEF)
	CHECK_DESIGN=$(TOP_PLACED_DEF) CHECK_LEFS='$(TOP_LEFS)' CHECK_TARGETS=$(TOP_FLOW)/targets.tcl \
		CHECK_CONFIG='$(TOP_CONFIG_FILES)' $(TOP_LAYPNR) scripts/check_floorplan.tcl

top-picture: $(TOP_PLACED_DEF)
	env QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$(id -u) \
		PICTURE_LEFS='$(TOP_LEFS)' PICTURE_DEF=$(TOP_PLACED_DEF) PICTURE_PNG=$(abspath doc/images/rse_top_placed.png) \
		openroad -no_init -exit $(TOP_FLOW)/picture.tcl > $(TOP_LOGS)/3_top_picture.log 2>&1 \
		|| { tail -20 $(TOP_LOGS)/3_top_picture.log; exit 1; }
	@test -s doc/images/rse_top_placed.png

top-clean:
	rm -rf $(TOP_WORK) $(TOP_STAMPS) $(TOP_VIEWS) $(TOP_PLACED_DEF) $(TOP_FINAL)
