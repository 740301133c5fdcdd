# hand-off: from the routed databases that make signoff leaves, one folder per level and revision
# under handoff_dir, each with the routed database and GDS, LEF abstracts, Liberty views at SS, TT
# and FF, the final netlist, sign-off's SPEF at each corner, the SDC of each mode and manifest.txt
# (handoff/handoff.py). A missing input fails its folder, and so do a sign-off verdict other than
# PASS (report.json of the level's run under handoff_signoff), a supply pin that cannot be made a
# pg_pin (handoff/liberty_supplies.py) and a difference between the pins of the level's LEF, Liberty
# and netlist (handoff/pin_check.py); every folder is tried, and the target fails if any did. All it
# writes goes under handoff_dir: NAME.partial while a folder is built, NAME once it is whole, the
# sessions' logs in logs/NAME.
handoff_dir ?= build/handoff
# revision B's partition views, written by flow/d2d_top/abstract.tcl into a folder chosen elsewhere:
# the top's flow's TOP_CHAN_B_VIEWS where it names one
chan_b_views ?= $(patsubst $(CURDIR)/%,%,$(or $(TOP_CHAN_B_VIEWS),build/d2d_chan_eco/views))
# the sign-off runs, one folder per configuration of signoff/ (d2d_chan, d2d_chan_b, d2d_top)
handoff_signoff ?= build/signoff
# the sign-off run of the top with revision B's partition (signoff/d2d_top_b.toml), whose database is
# a copy of revision A's top
handoff_top_b_signoff ?= d2d_top_b
# two threads for each openroad session, sessions one at a time
handoff_threads ?= 2

# the routed levels: revision A's partition after its fix stage (flow/d2d_chan/backend.mk), revision
# B's after the ECO (eco/eco.mk), the top's final stage (flow/d2d_top/top.mk), paths from the repository
handoff_chan_a ?= $(chan_build)/6_3_final
handoff_chan_b ?= $(or $(eco_build),build/d2d_chan_eco)/6_final
handoff_top ?= $(patsubst $(CURDIR)/%,%,$(TOP_DIR))/final
handoff_top_views ?= $(patsubst $(CURDIR)/%,%,$(TOP_CHAN_VIEWS))

# handoff_run(folder, level, revision, database root, GDS, sign-off run, partition views, partition GDS);
# the constraints are constraints/d2d_LEVEL.sdc
handoff_run = $(PYTHON) handoff/handoff.py --name $(1) --level $(2) --revision $(3) \
  --odb $(4).odb --gds $(5) --verilog $(4).v --signoff $(handoff_signoff)/$(6) --views $(7) \
  --sdc constraints/d2d_$(2).sdc $(if $(8),--partition-gds $(8)) --out $(handoff_dir)/$(1) \
  --threads $(handoff_threads) --klayout-python $(klayout_python) --flow-home $(FLOW_HOME)

handoff_folders := d2d_chan d2d_chan_b d2d_top d2d_top_b

.PHONY: handoff $(addprefix handoff-,$(handoff_folders))

handoff:
	@start=$$(date +%s); failed=""; for folder in $(handoff_folders); do \
	  $(MAKE) --no-print-directory handoff-$$folder || failed="$$failed $$folder"; \
	done; \
	echo "make handoff: $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "make handoff: failed:$$failed"; exit 1; fi; echo "make handoff: every folder written"

handoff-d2d_chan:
	$(call handoff_run,d2d_chan,chan,A,$(handoff_chan_a),$(handoff_chan_a).gds,d2d_chan,$(handoff_top_views))

handoff-d2d_chan_b:
	$(call handoff_run,d2d_chan_b,chan,B,$(handoff_chan_b),$(handoff_chan_b).gds,d2d_chan_b,$(chan_b_views))

handoff-d2d_top:
	$(call handoff_run,d2d_top,top,A,$(handoff_top),$(handoff_top).gds,d2d_top,$(handoff_top_views),$(handoff_chan_a).gds)

# revision B's partition in revision A's top: the top's database and SPEF stand (the ECO keeps the
# partition's outline, pins and clock tree), its GDS is final_b.gds (flow/d2d_top/top.mk, final-top-b)
handoff-d2d_top_b:
	$(call handoff_run,d2d_top_b,top,B,$(handoff_top)_b,$(dir $(handoff_top))final_b.gds,$(handoff_top_b_signoff),$(chan_b_views),$(handoff_chan_b).gds)
