# own checks beside signoff; each fails on a miss and on anything that keeps it from running
checks_build ?= build/checks
checks_kit_models := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
checks_cells := $(checks_build)/cells.v
checks_iverilog := iverilog -g2012
# the kit's models print one line for each edge-sensitive ifnone path, which Icarus leaves out
checks_quiet := sed '/sorry: ifnone with an edge-sensitive path is not supported/d'

.PHONY: checks checks-b check-guard-bands check-four-state check-scan-flush check-scan-flush-top check-flat-timing check-ir-sum check-floorplan-figures \
  check-view-vs-flat

checks:
	@failed=""; \
	for target in check-four-state check-scan-flush check-scan-flush-top check-flat-timing check-guard-bands check-ir-sum check-floorplan-figures; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS PASS"

# the same checks on revision B: its RTL, the ECO's routed partition and revision B's sign-off
# runs of the partition and of the top; the outline is frozen by the ECO, so the floorplan
# figures are revision A's
checks_b_vars := checks_build=build/checks_b four_state_rtl_dir=build/rev_b/rtl \
  scan_database=build/d2d_chan_eco/6_final.odb scan_chan_database=build/d2d_chan_eco/6_final.odb \
  flat_chan_signoff=build/signoff/d2d_chan_b flat_top_signoff=build/signoff/d2d_top_b \
  ir_chan_report=build/signoff/d2d_chan_b/report.json ir_top_report=build/signoff/d2d_top_b/report.json

checks-b:
	@failed=""; \
	for target in check-four-state check-scan-flush check-scan-flush-top check-flat-timing check-guard-bands check-ir-sum check-floorplan-figures; do \
	  $(MAKE) --no-print-directory $(checks_b_vars) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL (revision B):$$failed"; exit 1; fi; \
	echo "CHECKS PASS (revision B)"

$(checks_cells): scripts/cell_models.tcl
	@mkdir -p $(@D)
	tclsh scripts/cell_models.tcl $(checks_kit_models) $@

# four-state simulation of the RTL, d2d_chan alone and d2d_top, from the all-X state of Icarus
four_state_rtl_dir ?= rtl
four_state_seed ?= 1
four_state_plusargs ?=
four_state_timeout := 900  # s, about ten times the top's run of 82 s
four_state_channels := $(shell sed -n 's/^ *parameter NUM_CH = \([0-9]*\).*/\1/p' $(four_state_rtl_dir)/d2d_top.v)
four_state_chan_rtl := $(patsubst rtl/%,$(four_state_rtl_dir)/%,$(chan_files))
four_state_top_rtl := $(patsubst rtl/%,$(four_state_rtl_dir)/%,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
four_state_dir := $(checks_build)/four_state

check-four-state: $(checks_cells)
	@mkdir -p $(four_state_dir)
	@test -n "$(four_state_channels)" || { echo "FOUR-STATE FAIL: no NUM_CH in $(four_state_rtl_dir)/d2d_top.v"; exit 1; }
	$(checks_iverilog) -s four_state_tb -P four_state_tb.CHANNELS=0 -o $(four_state_dir)/chan.vvp \
	  scripts/four_state_tb.sv $(four_state_chan_rtl) rtl/models/fakeregfile_64x64.v $(checks_cells) 2>&1 | $(checks_quiet)
	$(checks_iverilog) -s four_state_tb -P four_state_tb.CHANNELS=$(four_state_channels) -o $(four_state_dir)/top.vvp \
	  scripts/four_state_tb.sv $(four_state_top_rtl) rtl/models/fakeregfile_64x64.v $(checks_cells) 2>&1 | $(checks_quiet)
	timeout $(four_state_timeout) vvp -n $(four_state_dir)/chan.vvp +seed=$(four_state_seed) $(four_state_plusargs) 2>&1 | tee $(four_state_dir)/chan.log
	timeout $(four_state_timeout) vvp -n $(four_state_dir)/top.vvp +seed=$(four_state_seed) $(four_state_plusargs) 2>&1 | tee $(four_state_dir)/top.log
	grep -q '^BENCH PASS' $(four_state_dir)/chan.log
	grep -q '^BENCH PASS' $(four_state_dir)/top.log
	@echo "FOUR-STATE PASS: d2d_chan and d2d_top ($(four_state_channels) channels), seed $(four_state_seed)"

# scan flush through every chain of the routed partition's netlist, in shift
scan_database ?= build/d2d_chan/6_3_final.odb
scan_dir := $(checks_build)/scan
scan_netlist ?= $(scan_dir)/d2d_chan.v
scan_timeout := 900  # s, about twenty times the run of 38 s on the placed partition

check-scan-flush: $(checks_cells)
	@mkdir -p $(scan_dir)
	DATABASE=$(scan_database) OUT_DIR=$(scan_dir) timeout $(scan_timeout) \
	  openroad -no_init -no_splash -exit scripts/scan_chains.tcl 2>&1 | tee $(scan_dir)/trace.log
	grep -q '^SCAN TRACE PASS' $(scan_dir)/trace.log
	$(checks_iverilog) -s scan_flush_tb -o $(scan_dir)/flush.vvp \
	  scripts/scan_flush_tb.sv $(scan_netlist) rtl/models/fakeregfile_64x64.v $(checks_cells) 2>&1 | $(checks_quiet)
	timeout $(scan_timeout) vvp -n $(scan_dir)/flush.vvp +chains=$(scan_dir)/chains.hex 2>&1 | tee $(scan_dir)/flush.log
	grep -q '^BENCH PASS' $(scan_dir)/flush.log
	@echo "SCAN FLUSH PASS: $(scan_netlist)"

# scan flush through every chain of the top's netlist, the partitions' chains in series, in shift
scan_top_database ?= build/d2d_top/final.odb
scan_chan_database ?= build/d2d_chan/6_3_final.odb
scan_top_dir := $(checks_build)/scan_top
scan_top_netlist ?= $(scan_top_dir)/d2d_top.v
scan_top_chan_netlist ?= $(scan_top_dir)/chan/d2d_chan.v
scan_top_chains ?= $(scan_top_dir)/chains.hex
scan_top_timeout := 3600  # s, about four times the 14 min of the target on run T4's top with six partitions

check-scan-flush-top: $(checks_cells)
	@mkdir -p $(scan_top_dir)/chan
	rm -f $(scan_top_dir)/flush.vvp
	DATABASE=$(scan_chan_database) OUT_DIR=$(scan_top_dir)/chan timeout $(scan_top_timeout) \
	  openroad -no_init -no_splash -exit scripts/scan_chains.tcl 2>&1 | tee $(scan_top_dir)/chan/trace.log
	grep -q '^SCAN TRACE PASS' $(scan_top_dir)/chan/trace.log
	DATABASE=$(scan_top_database) CHAN_CHAINS=$(scan_top_dir)/chan/chains.hex OUT_DIR=$(scan_top_dir) timeout $(scan_top_timeout) \
	  openroad -no_init -no_splash -exit scripts/scan_chains_top.tcl 2>&1 | tee $(scan_top_dir)/trace.log
	grep -q '^SCAN TRACE PASS' $(scan_top_dir)/trace.log
	channels=$$(grep -c '^ *d2d_chan ' $(scan_top_netlist)); \
	test "$$channels" -gt 0 || { echo "SCAN FLUSH FAIL: no d2d_chan in $(scan_top_netlist)"; exit 1; }; \
	$(checks_iverilog) -s scan_flush_top_tb -P scan_flush_top_tb.NUM_CH=$$channels -o $(scan_top_dir)/flush.vvp \
	  scripts/scan_flush_top_tb.sv $(scan_top_netlist) $(scan_top_chan_netlist) rtl/models/fakeregfile_64x64.v $(checks_cells) \
	  2>&1 | $(checks_quiet) | tee $(scan_top_dir)/compile.log
	! grep -q 'Port .* expects' $(scan_top_dir)/compile.log
	timeout $(scan_top_timeout) vvp -n $(scan_top_dir)/flush.vvp +chains=$(scan_top_chains) 2>&1 | tee $(scan_top_dir)/flush.log
	grep -q '^BENCH PASS' $(scan_top_dir)/flush.log
	@echo "SCAN FLUSH PASS: $(scan_top_netlist) with $(scan_top_chan_netlist)"

# flat timing of the block: the top's netlist with every partition's, each with its parasitics
flat_chan_signoff ?= build/signoff/d2d_chan
flat_top_signoff ?= build/signoff/d2d_top
flat_chan_netlist ?= $(flat_chan_signoff)/layout/final.v
flat_top_netlist ?= $(flat_top_signoff)/layout/final.v
flat_chan_parasitics ?= $(flat_chan_signoff)/parasitics
flat_top_parasitics ?= $(flat_top_signoff)/parasitics
flat_parasitics ?= 1
flat_corners ?= SS FF
flat_modes ?= func shift
flat_dir := $(checks_build)/flat
flat_timeout := 3600  # s, for six partitions' parasitics read into one session

check-flat-timing:
	@mkdir -p $(flat_dir)
	@failed=""; \
	for corner in $(flat_corners); do \
	  for mode in $(flat_modes); do \
	    log=$(flat_dir)/$${corner}_$$mode.log; \
	    FLAT_CORNER=$$corner MODE=$$mode FLAT_PARASITICS=$(flat_parasitics) TOP_SDC=constraints/d2d_top.sdc REPORT_DIR=$(flat_dir) \
	      TOP_NETLIST=$(flat_top_netlist) TOP_SPEF=$(flat_top_parasitics)/$$corner.spef \
	      CHAN_NETLIST=$(flat_chan_netlist) CHAN_SPEF=$(flat_chan_parasitics)/$$corner.spef \
	      timeout $(flat_timeout) sta -no_init -exit scripts/flat_timing.tcl > $$log 2>&1; \
	    grep -E '^(MISS|boundary|clk_|FLAT TIMING)' $$log; \
	    grep -q '^FLAT TIMING PASS' $$log || failed="$$failed $$corner/$$mode"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "FLAT TIMING FAIL:$$failed"; exit 1; fi

# the partitions' views against the flat layout at every partition boundary pin, in func: setup at SS,
# hold at FF (design review DR-10). scripts/view_vs_flat.tcl tables each pin's slack on the top's
# database with the views and on the flat block (it sources scripts/flat_timing.tcl, with the flat
# check's inputs above); scripts/view_vs_flat.py fails a pin whose views read more than 1 ps easier.
# Both sessions count the port budgets from the register that the SDC's at_mean_arrival picks on the
# views, the top's sign-off's reference, and the comparison fails if their tables name different ones.
# Seen to fail on release 1.0's views as written (13,085 pin checks), on the corrected views (10,399),
# and on a flat table that names another reference pin.
view_flat_views ?= build/d2d_chan/views
view_flat_top_database ?= build/d2d_top/final.odb
view_flat_dir ?= $(checks_build)/view_vs_flat
view_flat_timeout := 3600  # s, as flat_timeout: six partitions' parasitics in one session
view_flat_env = MODE=func TOP_SDC=constraints/d2d_top.sdc TOP_NETLIST=$(flat_top_netlist) CHAN_NETLIST=$(flat_chan_netlist) \
  FLAT_PARASITICS=1 REPORT_DIR=$(view_flat_dir)/flat VIEW_VS_FLAT_TOP_ODB=$(view_flat_top_database) VIEW_VS_FLAT_VIEWS=$(view_flat_views)

# the views' sessions of both corners first, then the flat ones, two at a time: a flat session counts
# the port budgets from the reference pin that the views session of its corner names in its table
check-view-vs-flat:
	@mkdir -p $(view_flat_dir)/flat
	rm -f $(view_flat_dir)/*.tsv
	for corner in SS FF; do \
	  $(view_flat_env) FLAT_CORNER=$$corner TOP_SPEF=$(flat_top_parasitics)/$$corner.spef CHAN_SPEF=$(flat_chan_parasitics)/$$corner.spef \
	    VIEW_VS_FLAT_SIDE=views VIEW_VS_FLAT_OUT=$(view_flat_dir)/views_$$corner.tsv timeout $(view_flat_timeout) \
	    openroad -no_init -no_splash -exit scripts/view_vs_flat.tcl > $(view_flat_dir)/views_$$corner.log 2>&1 & \
	done; \
	wait
	for corner in SS FF; do \
	  $(view_flat_env) FLAT_CORNER=$$corner TOP_SPEF=$(flat_top_parasitics)/$$corner.spef CHAN_SPEF=$(flat_chan_parasitics)/$$corner.spef \
	    VIEW_VS_FLAT_SIDE=flat VIEW_VS_FLAT_OUT=$(view_flat_dir)/flat_$$corner.tsv VIEW_VS_FLAT_REFERENCE=$(view_flat_dir)/views_$$corner.tsv \
	    timeout $(view_flat_timeout) sta -no_init -exit scripts/view_vs_flat.tcl > $(view_flat_dir)/flat_$$corner.log 2>&1 & \
	done; \
	wait
	$(PYTHON) scripts/view_vs_flat.py $(view_flat_dir) | tee $(view_flat_dir)/compare.log

# the partition's and the top's worst static drop, added per rail
ir_chan_report ?= build/signoff/d2d_chan/report.json
ir_top_report ?= build/signoff/d2d_top/report.json

check-ir-sum:
	tclsh scripts/ir_sum.tcl $(ir_chan_report) $(ir_top_report)

# outline and channel figures that scripts/check_floorplan.tcl does not give
floorplan_chan_database ?= build/d2d_chan/4_place.odb
floorplan_top_database ?= build/d2d_top/placed.odb

check-floorplan-figures:
	@mkdir -p $(checks_build)
	DATABASE=$(floorplan_chan_database) TOP_DATABASE=$(floorplan_top_database) \
	  openroad -no_init -no_splash -exit scripts/floorplan_figures.tcl 2>&1 | tee $(checks_build)/floorplan_figures.log
	grep -q '^FLOORPLAN FIGURES PASS' $(checks_build)/floorplan_figures.log

# where the top's hold buffers sit and why (scripts/hold_buffers.tcl, doc/hold_buffers.rst): first
# on the placement estimates that flow/d2d_top/repair.tcl times on, then on sign-off's extraction,
# each delayed pin's hold at FF split against the first; rerun it with other views or databases
hold_database ?= build/d2d_top/final.odb
hold_views ?= build/d2d_chan/views
hold_spef ?= build/signoff/d2d_top/parasitics/FF.spef
hold_mode ?= func
hold_dir := $(checks_build)/hold_buffers
hold_threads := 2  # two of the machine's 15 cores, which flow runs share; both sessions take about 35 s
hold_run = MODE=$(hold_mode) DATABASE=$(hold_database) VIEWS=$(hold_views) \
  openroad -no_init -no_splash -threads $(hold_threads) -exit scripts/hold_buffers.tcl

.PHONY: hold-buffers
hold-buffers:
	@mkdir -p $(hold_dir)
	SPEF= OUT=$(hold_dir)/estimate.txt $(hold_run) > $(hold_dir)/estimate.log 2>&1; grep '^HOLD BUFFERS' $(hold_dir)/estimate.log
	grep -q '^HOLD BUFFERS DONE' $(hold_dir)/estimate.log
	SPEF=$(hold_spef) COMPARE=$(hold_dir)/estimate.txt.tsv OUT=$(hold_dir)/hold_buffers.txt $(hold_run) \
	  > $(hold_dir)/hold_buffers.log 2>&1; grep '^HOLD BUFFERS' $(hold_dir)/hold_buffers.log
	grep -q '^HOLD BUFFERS DONE' $(hold_dir)/hold_buffers.log

# guard bands inside the limits (scripts/guard_bands.toml): slew and capacitance shares, each
# level's sign-off slack and routing, the flat window, insertion and clk_ring skew, from the two
# levels' sign-off reports and the flat check's logs above, which must have run first. A band
# missed and not listed there fails the check; so does a figure that cannot be read (seen to fail
# on release 1.0's reports: eight bands missed, and on a flat log without its boundary hold line)
check-guard-bands:
	$(PYTHON) scripts/guard_bands.py --signoff $(flat_chan_signoff) --signoff $(flat_top_signoff) --flat-dir $(flat_dir) \
	  | tee $(checks_build)/guard_bands.txt

# The terms of chosen boundary checks, flat against the partition alone (scripts/boundary_trace.tcl
# and scripts/boundary_trace.py), at SS and FF, for the record (runs/t16_top_route.rst, Boundary
# trace). An endpoint of - stands for the worst endpoint through the input. Not part of the check
# sets: it judges nothing, and fails only when it cannot read or add up a path.
trace_chan_signoff ?= build/signoff/d2d_chan
trace_top_signoff ?= build/signoff/d2d_top
trace_dir ?= $(checks_build)/trace
trace_flat_targets ?= gen_chan[1].u_chan/fab_tx_valid - gen_chan[0].u_chan/fab_rx_ready -
trace_chan_targets ?= fab_tx_valid - fab_rx_ready -
.PHONY: boundary-trace
boundary-trace:
	@mkdir -p $(trace_dir)
	@for corner in SS FF; do \
	  TRACE_LEVEL=flat TRACE_CORNER=$$corner TRACE_OUT=$(trace_dir)/flat_$$corner.txt \
	    CHAN_NETLIST=$(trace_chan_signoff)/layout/final.v CHAN_SPEF=$(trace_chan_signoff)/parasitics/$$corner.spef \
	    TOP_NETLIST=$(trace_top_signoff)/layout/final.v TOP_SPEF=$(trace_top_signoff)/parasitics/$$corner.spef \
	    TRACE_TARGETS='$(trace_flat_targets)' sta -no_init -exit scripts/boundary_trace.tcl > $(trace_dir)/flat_$$corner.log 2>&1 \
	    || { echo "BOUNDARY TRACE FAIL: flat $$corner (see $(trace_dir)/flat_$$corner.log)"; exit 1; }; \
	  TRACE_LEVEL=chan TRACE_CORNER=$$corner TRACE_OUT=$(trace_dir)/chan_$$corner.txt \
	    CHAN_NETLIST=$(trace_chan_signoff)/layout/final.v CHAN_SPEF=$(trace_chan_signoff)/parasitics/$$corner.spef \
	    TRACE_TARGETS='$(trace_chan_targets)' sta -no_init -exit scripts/boundary_trace.tcl > $(trace_dir)/chan_$$corner.log 2>&1 \
	    || { echo "BOUNDARY TRACE FAIL: partition $$corner (see $(trace_dir)/chan_$$corner.log)"; exit 1; }; \
	done
	$(PYTHON) scripts/boundary_trace.py $(foreach level,flat chan,$(foreach corner,SS FF,$(trace_dir)/$(level)_$(corner).txt)) \
	  > $(trace_dir)/table.txt
	@cat $(trace_dir)/table.txt
