TOP_DIR := $(CURDIR)/build/d2d_top
TOP_FLOW := $(CURDIR)/flow/d2d_top
TOP_CHAN_DIR := $(CURDIR)/build/d2d_chan

# views of the partition that the top reads; a stub abstract may stand in
TOP_CHAN_VIEWS ?= $(TOP_CHAN_DIR)/views
# the placed partition; the routed one replaces it once it exists
TOP_CHAN_ODB ?= $(TOP_CHAN_DIR)/4_place.odb
TOP_CHAN_SDC ?= $(CURDIR)/constraints/d2d_chan.sdc
TOP_SDC ?= $(CURDIR)/constraints/d2d_top.sdc
# the feed points that sign-off reads; pdn.tcl checks them against the straps
TOP_SIGNOFF ?= $(CURDIR)/signoff/d2d_top.common.toml
# the top's own rtl; the partition enters as its liberty cell
TOP_RTL ?= $(addprefix $(CURDIR)/rtl/,d2d_top.v d2d_ring_node.v d2d_repair_mgr.v d2d_err_log.v d2d_reset_sync.v d2d_clock_gate.v \
  d2d_clk_mon.v d2d_sync.v)

# slow, typical and fast views, one corner a session
TOP_CORNERS := SS TT FF
# each partition's power in the flow's own IR analysis: its own run's, 70.90 mW in run R7's sign-off
# on commit 60a2179, whose bench draws every payload bit at random (64.47 mW before it; the
# planning estimate's 1.3 W/mm2 of DR-8 gave 19.5 mW; Edisto-D2D specification, section Power)
TOP_CHAN_MW ?= 70.90
# pinned, so that runs repeat
TOP_THREADS := 4
# the stock list with DFFHQx4 and DFFLQx4 added, which have no scan twin; the platform overwrites a value from the environment
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L

TOP_ENV = TOP_DIR=$(TOP_DIR) TOP_FLOW=$(TOP_FLOW) TOP_CHAN_VIEWS=$(TOP_CHAN_VIEWS) TOP_THREADS=$(TOP_THREADS) \
  TOP_SIGNOFF=$(TOP_SIGNOFF) TOP_SDC=$(TOP_SDC) TOP_CHAN_ODB=$(TOP_CHAN_ODB) TOP_CHAN_SDC=$(TOP_CHAN_SDC) TOP_CORNER=SS
TOP_OPENROAD = openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

.PHONY: abstract-chan synth-top floorplan-top place-top

abstract-chan: $(TOP_CHAN_VIEWS)/d2d_chan.lef $(foreach corner,$(TOP_CORNERS),$(TOP_CHAN_VIEWS)/d2d_chan_$(corner).lib)

$(TOP_CHAN_VIEWS)/d2d_chan.lef: $(TOP_CHAN_ODB) $(TOP_FLOW)/abstract.tcl
	mkdir -p $(@D) $(TOP_DIR)/logs
	$(TOP_ENV) TOP_VIEW=lef TOP_VIEW_DIR=$(@D) $(TOP_OPENROAD) $(TOP_FLOW)/abstract.tcl > $(TOP_DIR)/logs/abstract_lef.log

# write_timing_model's views go to written/slews/, one for each clock and data slew, with the
# outputs' latest and earliest arrivals and the partition's own variation at each input pin beside
# them (view_variation.tcl sources abstract.tcl); view_slews.py puts them together as written/'s view,
# its tables indexed by the pins' slews, with an early arc on each output; the view that the top reads
# is that one with its input setup and hold checks raised by the variation (view_variation.py;
# Edisto-D2D specification, section Partition views)
VIEW_VARIATION_DEPS = $(TOP_SDC) $(TOP_FLOW)/abstract.tcl $(TOP_FLOW)/view_variation.tcl $(TOP_FLOW)/view_variation.py \
  $(TOP_FLOW)/view_slews.py

$(TOP_CHAN_VIEWS)/d2d_chan_%.lib: $(TOP_CHAN_ODB) $(TOP_CHAN_SDC) $(VIEW_VARIATION_DEPS)
	mkdir -p $(@D)/written $(TOP_DIR)/logs
	$(TOP_ENV) TOP_VIEW=$* TOP_VIEW_DIR=$(@D)/written VIEW_VARIATION_OUT=$(@D)/written/d2d_chan_$*.variation.tsv \
	  $(TOP_OPENROAD) $(TOP_FLOW)/view_variation.tcl > $(TOP_DIR)/logs/abstract_$*.log
	$(PYTHON) $(TOP_FLOW)/view_slews.py $(@D)/written/slews $* $(@D)/written/d2d_chan_$*.arrivals.tsv \
	  $(@D)/written/d2d_chan_$*.lib >> $(TOP_DIR)/logs/abstract_$*.log
	$(PYTHON) $(TOP_FLOW)/view_variation.py $(@D)/written/d2d_chan_$*.lib $(@D)/written/d2d_chan_$*.variation.tsv $@ \
	  >> $(TOP_DIR)/logs/abstract_$*.log

# revision B's partition views, written as revision A's are, from the ECO's database and the
# parasitics extracted before its SLVT swaps (eco/eco.mk); the top's database stays revision A's
TOP_CHAN_B_DIR ?= $(CURDIR)/build/d2d_chan_eco
TOP_CHAN_B_VIEWS ?= $(TOP_CHAN_B_DIR)/views
TOP_CHAN_B_ODB ?= $(TOP_CHAN_B_DIR)/6_final.odb
TOP_CHAN_B_SPEF ?= $(TOP_CHAN_B_DIR)/6_routed.spef
# set before the merge rule that lists it as a prerequisite, which make expands as it reads the rule:
# set below it, the merge never followed a new revision B GDS (run T15's first merge took R7's)
TOP_CHAN_B_GDS ?= $(TOP_CHAN_B_DIR)/6_final.gds

.PHONY: abstract-chan-b
abstract-chan-b: $(TOP_CHAN_B_VIEWS)/d2d_chan.lef $(foreach corner,$(TOP_CORNERS),$(TOP_CHAN_B_VIEWS)/d2d_chan_$(corner).lib)

$(TOP_CHAN_B_VIEWS)/d2d_chan.lef: $(TOP_CHAN_B_ODB) $(TOP_FLOW)/abstract.tcl
	mkdir -p $(@D) $(TOP_DIR)/logs
	$(TOP_ENV) TOP_CHAN_ODB=$(TOP_CHAN_B_ODB) TOP_VIEW=lef TOP_VIEW_DIR=$(@D) $(TOP_OPENROAD) $(TOP_FLOW)/abstract.tcl > $(TOP_DIR)/logs/abstract_b_lef.log

$(TOP_CHAN_B_VIEWS)/d2d_chan_%.lib: $(TOP_CHAN_B_ODB) $(TOP_CHAN_B_SPEF) $(TOP_CHAN_SDC) $(VIEW_VARIATION_DEPS)
	mkdir -p $(@D)/written $(TOP_DIR)/logs
	$(TOP_ENV) TOP_CHAN_ODB=$(TOP_CHAN_B_ODB) TOP_CHAN_SPEF=$(TOP_CHAN_B_SPEF) TOP_VIEW=$* TOP_VIEW_DIR=$(@D)/written \
	  VIEW_VARIATION_OUT=$(@D)/written/d2d_chan_$*.variation.tsv $(TOP_OPENROAD) $(TOP_FLOW)/view_variation.tcl \
	  > $(TOP_DIR)/logs/abstract_b_$*.log
	$(PYTHON) $(TOP_FLOW)/view_slews.py $(@D)/written/slews $* $(@D)/written/d2d_chan_$*.arrivals.tsv \
	  $(@D)/written/d2d_chan_$*.lib >> $(TOP_DIR)/logs/abstract_b_$*.log
	$(PYTHON) $(TOP_FLOW)/view_variation.py $(@D)/written/d2d_chan_$*.lib $(@D)/written/d2d_chan_$*.variation.tsv $@ \
	  >> $(TOP_DIR)/logs/abstract_b_$*.log

synth-top: $(TOP_DIR)/synth.v

$(TOP_DIR)/synth.v: $(TOP_RTL) $(TOP_SDC) $(TOP_CHAN_VIEWS)/d2d_chan_SS.lib $(TOP_FLOW)/config.mk
	mkdir -p $(TOP_DIR)/logs
	# ORFS's own rules follow the RTL's dates only, so a change to config.mk alone left its old
	# netlist in place (run T5); its results are cleared first
	rm -rf $(TOP_DIR)/orfs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_DIR)/orfs \
	  TOP_RTL="$(TOP_RTL)" TOP_SDC=$(TOP_SDC) TOP_CHAN_VIEWS=$(TOP_CHAN_VIEWS) \
	  NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" synth > $(TOP_DIR)/logs/synth.log
	cp $(TOP_DIR)/orfs/results/asap7/d2d_top/base/1_2_yosys.v $@

floorplan-top: $(TOP_DIR)/pdn.odb

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth.v $(TOP_CHAN_VIEWS)/d2d_chan.lef $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/floorplan.tcl
	mkdir -p $(TOP_DIR)/reports
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl > $(TOP_DIR)/logs/floorplan.log

$(TOP_DIR)/io.odb: $(TOP_DIR)/floorplan.odb $(TOP_FLOW)/io.tcl
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/io.tcl > $(TOP_DIR)/logs/io.log

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/io.odb $(TOP_FLOW)/pdn.tcl $(TOP_SIGNOFF)
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/pdn.tcl > $(TOP_DIR)/logs/pdn.log

# spare cells for metal-only ECOs, FIXED before placement (Edisto-D2D specification, section Spare cells)
$(TOP_DIR)/spares.odb: $(TOP_DIR)/pdn.odb $(TOP_FLOW)/spares.tcl $(CURDIR)/flow/spares_common.tcl
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/spares.tcl > $(TOP_DIR)/logs/spares.log

place-top: $(TOP_DIR)/placed.odb

$(TOP_DIR)/placed.odb: $(TOP_DIR)/spares.odb $(TOP_SDC) $(TOP_FLOW)/place.tcl $(TOP_FLOW)/ir.tcl $(TOP_CHAN_VIEWS)/d2d_chan_TT.lib
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/place.tcl > $(TOP_DIR)/logs/place.log
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -no_splash -gui -exit -threads $(TOP_THREADS) $(TOP_FLOW)/image.tcl > $(TOP_DIR)/logs/image.log
	$(TOP_ENV) TOP_CORNER=TT TOP_CHAN_MW=$(TOP_CHAN_MW) $(TOP_OPENROAD) $(TOP_FLOW)/ir.tcl > $(TOP_DIR)/logs/ir.log

.PHONY: scan-top cts-top repair-top route-top final-top

scan-top: $(TOP_DIR)/scan.odb

$(TOP_DIR)/scan.odb: $(TOP_DIR)/placed.odb $(TOP_FLOW)/scan.tcl
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/scan.tcl > $(TOP_DIR)/logs/scan.log

cts-top: $(TOP_DIR)/cts.odb

$(TOP_DIR)/cts.odb: $(TOP_DIR)/scan.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_pins.tcl $(TOP_FLOW)/view_arcs.tcl
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl > $(TOP_DIR)/logs/cts.log

repair-top: $(TOP_DIR)/repaired.odb

# closing notes: repair at the slow and the fast corner in one session
$(TOP_DIR)/repaired.odb: $(TOP_DIR)/cts.odb $(TOP_FLOW)/repair.tcl $(TOP_FLOW)/legalize.tcl
	$(TOP_ENV) TOP_REPAIR_CORNERS="SS FF" $(TOP_OPENROAD) $(TOP_FLOW)/repair.tcl > $(TOP_DIR)/logs/repair.log

route-top: $(TOP_DIR)/routed.odb

$(TOP_DIR)/routed.odb: $(TOP_DIR)/repaired.odb $(TOP_FLOW)/route.tcl $(TOP_FLOW)/legalize.tcl $(TOP_FLOW)/output_buffers.tcl
	$(TOP_ENV) TOP_REPAIR_CORNERS="SS FF" $(TOP_OPENROAD) $(TOP_FLOW)/route.tcl > $(TOP_DIR)/logs/route.log

# the partition's GDS once its routed run has written one; until then its cell stays empty in the top's GDS
TOP_CHAN_GDS ?=
# the replay macro has no GDS (Edisto-D2D specification, section Replay macro)
TOP_EMPTY_CELLS = fakeregfile.*$(if $(wildcard $(TOP_CHAN_GDS)),,|d2d_chan)
TOP_CELL_GDS = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds

final-top: $(TOP_DIR)/final.gds $(TOP_DIR)/reports/final.png

$(TOP_DIR)/final.odb: $(TOP_DIR)/routed.odb $(TOP_FLOW)/final.tcl $(TOP_FLOW)/view_arcs.tcl
	rm -f $(TOP_DIR)/final_from_eco
	$(TOP_ENV) TOP_REPAIR_CORNERS="SS FF" $(TOP_OPENROAD) $(TOP_FLOW)/final.tcl > $(TOP_DIR)/logs/final.log
	$(TOP_ENV) TOP_CORNER=TT TOP_CHAN_MW=$(TOP_CHAN_MW) TOP_IR_STAGE=final $(TOP_OPENROAD) $(TOP_FLOW)/ir.tcl > $(TOP_DIR)/logs/ir_final.log

# the partitions' GDS for the merge, with the kit's cells left empty, since the merge reads the kit's
# GDS too and would give each of their shapes twice (flow/d2d_top/strip_kit_cells.py)
TOP_CHAN_MERGE_GDS = $(if $(wildcard $(TOP_CHAN_GDS)),$(TOP_DIR)/chan_merge.gds)

$(TOP_DIR)/chan_merge.gds: $(TOP_CHAN_GDS) $(TOP_FLOW)/strip_kit_cells.py
	klayout -zz -rd in_gds=$(TOP_CHAN_GDS) -rd kit_gds=$(TOP_CELL_GDS) -rd out_gds=$@ -r $(TOP_FLOW)/strip_kit_cells.py \
	  > $(TOP_DIR)/logs/chan_merge.log

$(TOP_DIR)/chan_b_merge.gds: $(TOP_CHAN_B_GDS) $(TOP_FLOW)/strip_kit_cells.py
	klayout -zz -rd in_gds=$(TOP_CHAN_B_GDS) -rd kit_gds=$(TOP_CELL_GDS) -rd out_gds=$@ -r $(TOP_FLOW)/strip_kit_cells.py \
	  > $(TOP_DIR)/logs/chan_b_merge.log

# the last violations that sign-off reports on the routed top, mended on the routed database
# (flow/d2d_top/eco.tcl), then the final stage again from the ECO's database; TOP_ECO_SIGNOFF is
# the folder of the sign-off run that found them
TOP_ECO_SIGNOFF ?= $(CURDIR)/build/signoff/d2d_top $(CURDIR)/build/signoff/d2d_top_b

# the flat timing window of the partitions' inputs for the ECO (flow/d2d_top/flat_window.tcl), from
# sign-off folders of the top (its timing-only run before the ECO) and of the partition: the slow
# corner's table lists the pins, the fast corner's gives their hold; TOP_ECO_FLAT names both
TOP_FLAT_TOP_SIGNOFF ?= $(CURDIR)/build/signoff/d2d_top_eco_probe
TOP_FLAT_CHAN_SIGNOFF ?= $(CURDIR)/build/signoff/d2d_chan
TOP_FLAT_DIR ?= $(TOP_DIR)/flat_window
# pins under this setup slack at SS are listed: above the ECO's target of 12 ps (eco.tcl), so that
# every pin that the ECO may act on is in the table
TOP_FLAT_SETUP_PS ?= 25
TOP_ECO_FLAT ?=
TOP_FLAT_ENV = TOP_SDC=$(TOP_SDC) TOP_NETLIST=$(TOP_FLAT_TOP_SIGNOFF)/layout/final.v \
  CHAN_NETLIST=$(TOP_FLAT_CHAN_SIGNOFF)/layout/final.v FLAT_WINDOW_SETUP_PS=$(TOP_FLAT_SETUP_PS)

.PHONY: top-flat-window
top-flat-window:
	mkdir -p $(TOP_FLAT_DIR)
	$(TOP_FLAT_ENV) FLAT_CORNER=SS TOP_SPEF=$(TOP_FLAT_TOP_SIGNOFF)/parasitics/SS.spef CHAN_SPEF=$(TOP_FLAT_CHAN_SIGNOFF)/parasitics/SS.spef \
	  FLAT_WINDOW_OUT=$(TOP_FLAT_DIR)/SS.tsv sta -no_init -exit $(TOP_FLOW)/flat_window.tcl > $(TOP_FLAT_DIR)/SS.log 2>&1
	$(TOP_FLAT_ENV) FLAT_CORNER=FF TOP_SPEF=$(TOP_FLAT_TOP_SIGNOFF)/parasitics/FF.spef CHAN_SPEF=$(TOP_FLAT_CHAN_SIGNOFF)/parasitics/FF.spef \
	  FLAT_WINDOW_PINS=$(TOP_FLAT_DIR)/SS.tsv FLAT_WINDOW_OUT=$(TOP_FLAT_DIR)/FF.tsv sta -no_init -exit $(TOP_FLOW)/flat_window.tcl \
	  > $(TOP_FLAT_DIR)/FF.log 2>&1

.PHONY: eco-top top-eco-final top-route-fix
eco-top:
	$(TOP_ENV) TOP_CORNER=FF TOP_ECO_SIGNOFF="$(TOP_ECO_SIGNOFF)" TOP_ECO_FLAT="$(TOP_ECO_FLAT)" $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl > $(TOP_DIR)/logs/eco.log
	$(MAKE) top-eco-final

# the nets of sign-off's routing markers routed again on the ECO's database (route_fix.tcl), then the
# final stage again; TOP_ROUTE_FIX_VIOLATIONS is the check's routing/violations.txt
TOP_ROUTE_FIX_VIOLATIONS ?=
top-route-fix:
	$(TOP_ENV) TOP_CORNER=SS TOP_ROUTE_FIX_VIOLATIONS=$(TOP_ROUTE_FIX_VIOLATIONS) $(TOP_OPENROAD) $(TOP_FLOW)/route_fix.tcl \
	  > $(TOP_DIR)/logs/route_fix.log
	$(MAKE) top-eco-final

# the final stage, GDS and revision B's copies from the ECO's database; final_from_eco marks the
# final database as the ECO's, until the final stage runs again on the routed database
top-eco-final:
	$(TOP_ENV) TOP_REPAIR_CORNERS="SS FF" TOP_FINAL_INPUT=eco $(TOP_OPENROAD) $(TOP_FLOW)/final.tcl > $(TOP_DIR)/logs/final.log
	touch $(TOP_DIR)/final_from_eco
	$(TOP_ENV) TOP_CORNER=TT TOP_CHAN_MW=$(TOP_CHAN_MW) TOP_IR_STAGE=final $(TOP_OPENROAD) $(TOP_FLOW)/ir.tcl > $(TOP_DIR)/logs/ir_final.log
	rm -f $(TOP_DIR)/final.gds $(TOP_DIR)/final_b.gds $(TOP_DIR)/final_b.odb $(TOP_DIR)/final_b.v
	$(MAKE) -o $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(TOP_DIR)/reports/final.png final-top-b

# the kit's layer file with the LEFs written in, relative to the DEF's folder (closing notes)
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(TOP_CHAN_MERGE_GDS)
	cp $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(TOP_DIR)/klayout_tech.lef
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(TOP_DIR)/klayout.lyt --lef-files $(TOP_DIR)/klayout_tech.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(TOP_CHAN_VIEWS)/d2d_chan.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	  --reference-dir $(TOP_DIR) --map-files $(wildcard $(FLOW_HOME)/platforms/asap7/*map)
	GDS_ALLOW_EMPTY="$(TOP_EMPTY_CELLS)" klayout -zz -rd design_name=d2d_top -rd in_def=$(TOP_DIR)/final.def \
	  -rd in_files="$(TOP_CELL_GDS) $(TOP_CHAN_MERGE_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(TOP_DIR)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/logs/gds.log

$(TOP_DIR)/reports/final.png: $(TOP_DIR)/final.odb $(TOP_FLOW)/image.tcl
	$(TOP_ENV) TOP_IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -no_splash -gui -exit \
	  -threads $(TOP_THREADS) $(TOP_FLOW)/image.tcl > $(TOP_DIR)/logs/image_final.log

# worst setup and hold slack of the placed partition (build/d2d_chan/4_place.odb) and the placed
# top, in each mode at SS, on placement parasitics (scripts/placed_slack.tcl)
placed_slack_dir := build/placed_slack

.PHONY: placed-slack
placed-slack:
	mkdir -p $(placed_slack_dir)
	for mode in func shift; do \
	  LEVEL=chan MODE=$$mode CHAN_BUILD=$(TOP_CHAN_DIR) openroad -no_init -no_splash -exit scripts/placed_slack.tcl \
	    > $(placed_slack_dir)/chan_$$mode.log 2>&1 || { tail -3 $(placed_slack_dir)/chan_$$mode.log; exit 1; }; \
	  $(TOP_ENV) LEVEL=top MODE=$$mode $(TOP_OPENROAD) scripts/placed_slack.tcl \
	    > $(placed_slack_dir)/top_$$mode.log 2>&1 || { tail -3 $(placed_slack_dir)/top_$$mode.log; exit 1; }; \
	done
	grep -h '^PLACED SLACK' $(placed_slack_dir)/*.log

# revision B at the top: the ECO leaves the partition's outline, pins and clock tree as they were
# and the top frozen (signoff/d2d_chan_b.toml, [frozen]), so the top's routed layout stands and its
# GDS takes revision B's partition in place of revision A's (TOP_CHAN_B_GDS, set above)

.PHONY: final-top-b
final-top-b: $(TOP_DIR)/final_b.gds $(TOP_DIR)/final_b.odb $(TOP_DIR)/final_b.v

# revision B's top database and netlist are revision A's, copied under their own names so that
# sign-off's [frozen] compares them with revision A's final layout (signoff/d2d_top_b.toml)
$(TOP_DIR)/final_b.odb: $(TOP_DIR)/final.odb
	cp $< $@

$(TOP_DIR)/final_b.v: $(TOP_DIR)/final.odb
	cp $(TOP_DIR)/final.v $@

$(TOP_DIR)/final_b.gds: $(TOP_DIR)/final.gds $(TOP_DIR)/chan_b_merge.gds
	GDS_ALLOW_EMPTY="fakeregfile.*" klayout -zz -rd design_name=d2d_top -rd in_def=$(TOP_DIR)/final.def \
	  -rd in_files="$(TOP_CELL_GDS) $(TOP_DIR)/chan_b_merge.gds" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(TOP_DIR)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/logs/gds_b.log
