SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
klayout_python ?= /opt/eda/bin/python3
export TMPDIR ?= /tmp

# eight threads for every flow run, the same count each time so that runs repeat
flow_threads := 8

# partition d2d_chan; revision B reruns the flow with other values of these two
chan_build ?= build/d2d_chan
chan_rtl_dir ?= rtl
chan_flow := flow/d2d_chan
chan_files := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/d2d_chan.json"))["files"]))')
chan_rtl := $(patsubst rtl/%,$(chan_rtl_dir)/%,$(chan_files))
stamps := $(chan_build)/stamps
logs := $(chan_build)/logs

# the platform's list, and flops without a scan twin (asap7 closing notes); the platform sets the
# list itself, so only make's command line replaces it
dont_use_cells := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
orfs := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(chan_flow)/config.mk \
	PROJECT_ROOT=$(CURDIR) \
	CHAN_VERILOG="$(abspath $(chan_rtl))" \
	WORK_HOME=$(CURDIR)/$(chan_build)/orfs \
	NUM_CORES=$(flow_threads) \
	DONT_USE_CELLS="$(dont_use_cells)"
orfs_results := $(chan_build)/orfs/results/asap7/d2d_chan/base

.PHONY: all model bench synth-chan floorplan-chan place-chan place-chan-b ci-flow ci early-chan early-top signoff FORCE

all: place-chan

model:
	$(MAKE) -C model model

bench:
	signoff run signoff/d2d_chan.toml --only design,bench --out build/signoff/d2d_chan.bench
	signoff run signoff/d2d_top.toml --only design,bench --out build/signoff/d2d_top.bench

# A stamp holds the hash of its stage's inputs, and is rewritten only when that hash changes, so a
# stage reruns when the content of an input changes and never for a file's date alone. Each stamp
# takes in the one before it, so a change flows down the stages.
define hash_inputs
	@mkdir -p $(@D)
	@{ $(foreach input,$(1),sha256sum $(input);) echo '$(2)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

$(stamps)/1_synth: FORCE
	$(call hash_inputs,$(chan_rtl) $(chan_flow)/config.mk constraints/d2d_chan.sdc,$(dont_use_cells))

$(chan_build)/1_synth.odb: $(stamps)/1_synth
	@mkdir -p $(logs)
	$(orfs) clean_synth > $(logs)/1_synth_clean.log
	$(orfs) synth 2>&1 | tee $(logs)/1_synth.log
	cp $(orfs_results)/1_2_yosys.v $(chan_build)/1_synth.v
	cp $(orfs_results)/1_synth.odb $(chan_build)/1_synth.odb

# stage(database, previous database, script, other inputs that its script sources)
define stage
$(stamps)/$(1): $(stamps)/$(2) FORCE
	$$(call hash_inputs,$(stamps)/$(2) $(chan_flow)/$(3).tcl $(chan_flow)/common.tcl constraints/d2d_chan.sdc $(4))

$(chan_build)/$(1).odb: $(stamps)/$(1) | $(chan_build)/$(2).odb
	@mkdir -p $(logs)
	CHAN_BUILD=$(chan_build) openroad -no_init -no_splash -exit $(chan_flow)/$(3).tcl 2>&1 | tee $(logs)/$(1).log
endef

$(eval $(call stage,2_1_scan,1_synth,scan_swap))
$(eval $(call stage,2_2_floorplan,2_1_scan,floorplan))
$(eval $(call stage,2_3_pins,2_2_floorplan,pins))
$(eval $(call stage,2_4_macros,2_3_pins,macros))
$(eval $(call stage,3_1_taps,2_4_macros,taps))
$(eval $(call stage,3_pdn,3_1_taps,pdn))
$(eval $(call stage,3_2_spares,3_pdn,spares,flow/spares_common.tcl))
$(eval $(call stage,4_1_global,3_2_spares,global_place))
$(eval $(call stage,4_2_scan,4_1_global,scan_stitch))
$(eval $(call stage,4_3_repair,4_2_scan,repair))
$(eval $(call stage,4_place,4_3_repair,detail_place))

# global route of the placed partition: the congestion map, timing on routed estimates, pictures
$(stamps)/4_place_route: $(stamps)/4_place $(chan_flow)/layout_image.py FORCE
	$(call hash_inputs,$(stamps)/4_place $(chan_flow)/route_report.tcl $(chan_flow)/common.tcl $(chan_flow)/layout_image.py)

$(chan_build)/reports/4_place.png: $(stamps)/4_place_route | $(chan_build)/4_place.odb
	CHAN_BUILD=$(chan_build) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit $(chan_flow)/route_report.tcl 2>&1 | tee $(logs)/4_place_route.log
	$(klayout_python) $(chan_flow)/layout_image.py $(FLOW_HOME)/platforms/asap7 $(chan_build)/4_place.def \
		$(chan_build)/reports/4_congestion.csv $(chan_build)/reports

synth-chan: $(chan_build)/1_synth.odb

floorplan-chan: $(chan_build)/3_pdn.odb

# placed.odb is the name that the top's flow reads
place-chan: $(chan_build)/4_place.odb $(chan_build)/reports/4_place.png
	ln -sfn 4_place.odb $(chan_build)/placed.odb
	DATABASE=$(chan_build)/4_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	DATABASE=$(chan_build)/4_place.odb openroad -no_init -no_splash -exit scripts/slvt_share.tcl

# revision B: the patch on a copy of the RTL, through the same flow
rev_b_rtl := build/rev_b/rtl

# every RTL file of the block, so that the copy also serves the top with revision B's partition
# (eco/d2d_top_b.json)
top_files := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

$(stamps)/rev_b_rtl: FORCE
	$(call hash_inputs,$(top_files) eco/rev_b.patch)

$(rev_b_rtl)/d2d_chan.v: build/d2d_chan_b/stamps/rev_b_rtl
	rm -rf build/rev_b
	mkdir -p build/rev_b
	cp -r rtl $(rev_b_rtl)
	patch -d build/rev_b -p1 --no-backup-if-mismatch < eco/rev_b.patch

place-chan-b:
	$(MAKE) chan_build=build/d2d_chan_b $(rev_b_rtl)/d2d_chan.v
	$(MAKE) chan_build=build/d2d_chan_b chan_rtl_dir=$(rev_b_rtl) place-chan

# CI: the partition through global placement and scan stitching, then the checks that stop a landing
ci-flow: $(chan_build)/4_2_scan.odb
	for mode in func shift; do \
	  MODE=$$mode CHAN_BUILD=$(chan_build) openroad -no_init -no_splash -exit $(chan_flow)/ci_checks.tcl 2>&1 | tee $(logs)/ci_checks_$$mode.log || exit 1; \
	done
	DATABASE=$(chan_build)/4_2_scan.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# early sign-off at both levels: the partition's scan-stitched placement, and the top's netlist
# synthesized against the partition's slow view, written from that same placement
early-chan: $(chan_build)/4_2_scan.odb
	signoff run signoff/d2d_chan.toml --early $(chan_build)/4_2_scan.odb --out build/ci/early_chan

early-top: $(chan_build)/4_2_scan.odb
	$(MAKE) TOP_CHAN_ODB=$(CURDIR)/$(chan_build)/4_2_scan.odb $(CURDIR)/$(chan_build)/views/d2d_chan.lef abstract-chan synth-top
	signoff run signoff/d2d_top.toml --early build/d2d_top/synth.v --out build/ci/early_top

ci:
	bash scripts/ci.sh

# every level from a clean checkout to GDS, revision B's ECO and the top's included, then sign-off
# of each configuration, the project's own checks and the hand-off; hours long, so it runs outside
# CI. scripts/signoff_all.sh runs the steps below, side by side where none reads another's files;
# every step runs even when one before it fails, and the target fails if any did.
signoff_jobs := 5

signoff:
	MAKE="$(MAKE)" bash scripts/signoff_all.sh

# the routed partition as the top's flow reads it (views, and the GDS for the merge)
top_chan_final := TOP_CHAN_ODB=$(CURDIR)/$(chan_build)/6_3_final.odb TOP_CHAN_GDS=$(CURDIR)/$(chan_build)/6_3_final.gds

# sign-off's routing check of one configuration in a folder of its own (a run empties its folder):
# every routed stage that a sign-off reads, ECOs included, passes it before its step passes
# (Edisto-D2D specification, section Margins)
routing_check = signoff run $(1) --only routing --out build/signoff_routing/$(2) -j $(signoff_jobs)

signoff-step-route-chan:
	$(MAKE) route-chan
	$(call routing_check,signoff/d2d_chan.toml,d2d_chan)

signoff-step-top-final:
	$(MAKE) $(top_chan_final) abstract-chan final-top

signoff-step-eco:
	$(MAKE) eco-chan-b
	$(call routing_check,signoff/d2d_chan_b.toml,d2d_chan_b)

# the top with revision B's partition: its views from the ECO's database, and the top's GDS with
# that partition merged; the top's database stays revision A's (signoff/d2d_top_b.toml)
signoff-step-top-b:
	$(MAKE) $(top_chan_final) eco/d2d_top_b.json abstract-chan-b final-top-b

# the top's last misses, mended on its routed database (flow/d2d_top/eco.tcl) from sign-off's own
# timing tables of both revisions, read in runs of the timing checks alone, and from the flat timing
# window of the partitions' inputs at both revisions (the partitions' sign-offs, which run first, give
# their side); the
# ECO then writes the final database, GDS and revision B's copies again
top_eco_probe := $(CURDIR)/build/signoff/d2d_top_eco_probe $(CURDIR)/build/signoff/d2d_top_b_eco_probe

# A probe's SIGNOFF FAIL (exit 1) lists the misses that the ECO is there to mend, so it stops
# nothing; any other exit (2, a configuration that can't be read, or a crash) stops the step, and
# eco.tcl stops when a probe left no timing tables (FLW-0050)
top_eco_probe_run = signoff run $(1) --only slack,electrical --out $(2) -j $(signoff_jobs); rc=$$?; \
	if [ $$rc -gt 1 ]; then echo "probe of $(1) ended with exit $$rc"; exit $$rc; fi

# eco.tcl mends the routed database, so its probes must read the final stage of that database. When
# the final database is an earlier ECO's (build/d2d_top/final_from_eco), the final stage and its GDS
# are written again from the routed one first: in run T19 the step ran again on T18's ECO result,
# its probes found nothing left to mend, and the new ECO dropped the two hold buffers that T18's had
# taken out (runs/t19_top_route.rst)
signoff-step-top-eco:
	if [ -e build/d2d_top/final_from_eco ]; then \
	  $(MAKE) $(top_chan_final) -W $(CURDIR)/build/d2d_top/routed.odb final-top final-top-b; fi
	$(call top_eco_probe_run,signoff/d2d_top.toml,build/signoff/d2d_top_eco_probe)
	$(call top_eco_probe_run,signoff/d2d_top_b.toml,build/signoff/d2d_top_b_eco_probe)
	$(MAKE) top-flat-window
	$(MAKE) top-flat-window TOP_FLAT_TOP_SIGNOFF=$(CURDIR)/build/signoff/d2d_top_b_eco_probe \
	  TOP_FLAT_CHAN_SIGNOFF=$(CURDIR)/build/signoff/d2d_chan_b TOP_FLAT_DIR=$(CURDIR)/build/d2d_top/flat_window_b
	$(MAKE) $(top_chan_final) TOP_ECO_SIGNOFF="$(top_eco_probe)" \
	  TOP_ECO_FLAT="$(foreach rev,flat_window flat_window_b,$(foreach corner,SS FF,$(CURDIR)/build/d2d_top/$(rev)/$(corner).tsv))" eco-top
	$(MAKE) top-routing-clean

# the top's routed layout under sign-off's routing check; the nets of its markers are routed again
# (flow/d2d_top/route_fix.tcl) up to top_route_fix_rounds times. revision B's top shares the database
top_route_fix_rounds := 2
top_routing_dir := build/signoff_routing/d2d_top
.PHONY: top-routing-clean
top-routing-clean:
	@for round in $$(seq 0 $(top_route_fix_rounds)); do \
	  $(call routing_check,signoff/d2d_top.toml,d2d_top); rc=$$?; \
	  if [ $$rc -eq 0 ]; then echo "top-routing-clean: routing clean after $$round rounds of fixes"; exit 0; fi; \
	  if [ $$rc -gt 1 ]; then echo "top-routing-clean: the check ended with exit $$rc"; exit $$rc; fi; \
	  if [ $$round -eq $(top_route_fix_rounds) ]; then echo "top-routing-clean: markers left after $$round rounds"; exit 1; fi; \
	  cp $(top_routing_dir)/routing/violations.txt build/d2d_top/route_fix_$$round.txt || exit 1; \
	  $(MAKE) $(top_chan_final) TOP_ROUTE_FIX_VIOLATIONS=$(CURDIR)/build/d2d_top/route_fix_$$round.txt top-route-fix || exit 1; \
	done

signoff-step-signoff-chan:
	signoff run signoff/d2d_chan.toml --record -j $(signoff_jobs)

signoff-step-signoff-top:
	signoff run signoff/d2d_top.toml --record -j $(signoff_jobs)

signoff-step-signoff-chan-b:
	signoff run signoff/d2d_chan_b.toml --record -j $(signoff_jobs)

signoff-step-signoff-top-b:
	signoff run signoff/d2d_top_b.toml --record -j $(signoff_jobs)

signoff-step-checks:
	$(MAKE) checks

signoff-step-checks-b:
	$(MAKE) checks-b

signoff-step-handoff:
	$(MAKE) handoff

# generated: the top's design description with revision B's RTL (eco/top_b_design.py)
eco/d2d_top_b.json: design.json eco/top_b_design.py
	$(PYTHON) eco/top_b_design.py

include flow/d2d_top/top.mk
-include flow/d2d_chan/backend.mk
-include scripts/checks.mk
-include eco/eco.mk
-include handoff/handoff.mk

FORCE:
