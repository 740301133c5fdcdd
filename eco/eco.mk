# revision B as an ECO on revision A's routed partition: the patch logic is mapped from
# eco/rev_b_patch.v, eco/rev_b.tcl puts it into a copy of the database, and revision B's synthesis
# (the Makefile's patched copy of the RTL) is the netlist that signoff/d2d_chan_b.toml proves it
# against, with the modules that the patch leaves alone taken from revision A's synthesis
eco_build ?= build/d2d_chan_eco
# the partition after its fix stage; the script times it on the SPEF of the same root name beside it
eco_start ?= build/d2d_chan/6_3_final.odb
# detailed routing peaks near 20 GB with eight threads as with four (R14: 19.5 GB in the partition's
# own detailed route at eight), and the machine has 47 GB: the flow's eight threads
eco_threads ?= 8
eco_start_synth ?= $(dir $(eco_start))1_synth.v
eco_synth := build/d2d_chan_b
# 0 stops the ECO after the incremental global route, with no detailed route and no GDS
eco_detail_route ?= 1

.PHONY: eco-chan-b

$(eco_build)/rev_b_patch.v: eco/rev_b_patch.v eco/rev_b_patch.tcl
	mkdir -p $(eco_build)/logs
	ECO_PATCH_RTL=eco/rev_b_patch.v ECO_PATCH_NETLIST=$@ yosys -q -l $(eco_build)/logs/rev_b_patch.log -c eco/rev_b_patch.tcl

# the patched and routed database (6_routed), or with no detailed route the global-routed one under
# the back end's final name; a routed one then gets its SPEF in a session of its own, and the SLVT
# swaps of eco/rev_b_vt.tcl write 6_final, whose DEF the back end's GDS step reads
eco_routed_name := $(if $(filter 1,$(eco_detail_route)),6_routed,6_final)

$(eco_build)/$(eco_routed_name).odb: $(eco_start) $(eco_build)/rev_b_patch.v eco/rev_b.tcl $(chan_flow)/common.tcl
	CHAN_BUILD=$(eco_build) ECO_START=$(eco_start) ECO_PATCH=$(eco_build)/rev_b_patch.v ECO_NAME=$(eco_routed_name) \
		ECO_DETAIL_ROUTE=$(eco_detail_route) ECO_THREADS=$(eco_threads) openroad -no_init -no_splash -exit eco/rev_b.tcl \
		> $(eco_build)/logs/$(eco_routed_name).log 2>&1 || { tail -20 $(eco_build)/logs/$(eco_routed_name).log; exit 1; }

ifeq ($(eco_detail_route),1)
$(eco_build)/6_routed.spef: $(eco_build)/6_routed.odb eco/rev_b_extract.tcl
	CHAN_BUILD=$(eco_build) ECO_INPUT=6_routed openroad -no_init -no_splash -exit eco/rev_b_extract.tcl \
		> $(eco_build)/logs/6_routed_extract.log 2>&1 || { tail -20 $(eco_build)/logs/6_routed_extract.log; exit 1; }

$(eco_build)/6_final.odb: $(eco_build)/6_routed.spef eco/rev_b_vt.tcl flow/d2d_chan/vt_swap.tcl
	CHAN_BUILD=$(eco_build) ECO_INPUT=6_routed ECO_NAME=6_final openroad -no_init -no_splash -exit eco/rev_b_vt.tcl \
		> $(eco_build)/logs/6_final_vt.log 2>&1 || { tail -20 $(eco_build)/logs/6_final_vt.log; exit 1; }
endif

$(eco_build)/1_synth.v: $(eco_start_synth) $(eco_synth)/1_synth.v eco/rev_b_netlist.tcl
	mkdir -p $(eco_build)
	tclsh eco/rev_b_netlist.tcl $(eco_start_synth) $(eco_synth)/1_synth.v $@

eco-chan-b:
	$(MAKE) chan_build=$(eco_synth) $(rev_b_rtl)/d2d_chan.v
	$(MAKE) chan_build=$(eco_synth) chan_rtl_dir=$(rev_b_rtl) $(eco_synth)/1_synth.odb
	$(MAKE) $(eco_build)/1_synth.v $(eco_build)/6_final.odb
	# the GDS rule runs with the database marked old (-o), so a GDS older than the database goes first
	$(if $(filter 1,$(eco_detail_route)),test $(eco_build)/6_final.gds -nt $(eco_build)/6_final.odb || rm -f $(eco_build)/6_final.gds)
	$(if $(filter 1,$(eco_detail_route)),$(MAKE) chan_build=$(eco_build) -o $(eco_build)/6_final.odb $(eco_build)/6_final.gds)

# eco/rev_b.tcl's table of revision A's synthesis nets, found and proven again on a synthesis of
# revision A by eco/rev_b_find_nets.py; fails when the script finds no proven net for a port, or
# when its table or accept_hold's driver differ from eco/rev_b.tcl's. Not part of make ci.
eco_find_nets_synth ?= build/d2d_chan/1_synth.v
eco_find_nets_rtl ?= rtl
eco_find_nets_work := build/rev_b_find_nets

.PHONY: eco-find-nets
eco-find-nets:
	mkdir -p $(eco_find_nets_work)
	$(PYTHON) eco/rev_b_find_nets.py --rtl $(eco_find_nets_rtl) --work $(eco_find_nets_work) $(eco_find_nets_synth) \
		> $(eco_find_nets_work)/table.txt
	grep '^  ' $(eco_find_nets_work)/table.txt > $(eco_find_nets_work)/found.txt
	sed -n '/^foreach {port net driver} {$$/,/^} {$$/p' eco/rev_b.tcl | sed '1d;$$d' > $(eco_find_nets_work)/rev_b_table.txt
	test -s $(eco_find_nets_work)/rev_b_table.txt
	diff $(eco_find_nets_work)/rev_b_table.txt $(eco_find_nets_work)/found.txt
	grep -q "find_synthesis_net accept_hold $$(awk '$$1 == "accept_hold" {print $$3}' $(eco_find_nets_work)/table.txt)]" eco/rev_b.tcl

# the patch, mapped, on revision A's synthesis of eco_find_nets_synth with eco/rev_b.tcl's table,
# proven by Yosys SAT to give revision B's next state and outputs (eco/rev_b_patch_equiv.py); then
# the same check on the patch with its gate u_keep changed from OR3 to NOR3, which must fail, so
# that a proof that cannot tell them apart fails the target. Not part of make ci.
eco_equiv_work := build/rev_b_patch_equiv

.PHONY: eco-patch-equiv
eco-patch-equiv: $(eco_build)/rev_b_patch.v
	$(MAKE) chan_build=$(eco_synth) $(rev_b_rtl)/d2d_chan.v
	mkdir -p $(eco_equiv_work)
	$(PYTHON) eco/rev_b_patch_equiv.py --rtl-b $(rev_b_rtl) --patch $(eco_build)/rev_b_patch.v \
		--work $(eco_equiv_work)/patch $(eco_find_nets_synth) > $(eco_equiv_work)/patch.txt
	grep -q '^EQUIV PASS$$' $(eco_equiv_work)/patch.txt
	! $(PYTHON) eco/rev_b_patch_equiv.py --rtl-b $(rev_b_rtl) --patch $(eco_build)/rev_b_patch.v \
		--change u_keep=NOR3x1_ASAP7_75t_L --work $(eco_equiv_work)/changed $(eco_find_nets_synth) \
		> $(eco_equiv_work)/changed.txt
	grep -q '^  DIFFERS ' $(eco_equiv_work)/changed.txt
	cat $(eco_equiv_work)/patch.txt
