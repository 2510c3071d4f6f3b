SLICE_BUILD := build/hmac_slice
SLICE_STAGE := python3 scripts/run_stage.py
SLICE_TCL := flow/hmac_slice/settings.tcl flow/common/scan.tcl
SLICE_SDC := $(wildcard constraints/hmac_slice/*.sdc)
SLICE_RTL ?= $(addprefix rtl/,hmac_pkg.sv clock_gate.sv sram_64x256.sv sram_64x28.sv) \
  $(sort $(wildcard rtl/sha256_*.sv rtl/slice_*.sv)) rtl/hmac_slice.sv

# flops must map to DFFHQNx1, whose scan twin is SDFHx1, so DFFHQx4 is barred;
# the platform assigns DONT_USE_CELLS after the design config, hence the command line
SLICE_ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/hmac_slice/config.mk NUM_CORES=2 \
  SLICE_RTL="$(abspath $(SLICE_RTL))" \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*" \
  RESULTS_DIR=$(abspath $(SLICE_BUILD))/synth LOG_DIR=$(abspath $(SLICE_BUILD))/logs/synth \
  OBJECTS_DIR=$(abspath $(SLICE_BUILD))/objects REPORTS_DIR=$(abspath $(SLICE_BUILD))/reports/synth

SLICE_OPENROAD := env SLICE_BUILD=$(SLICE_BUILD) openroad -threads 2 -no_splash -exit

.PHONY: slice-synth slice-floorplan slice-pdn slice-place

slice-synth:
	$(SLICE_STAGE) $(SLICE_BUILD)/stamps/synth --in $(SLICE_RTL) flow/hmac_slice/config.mk $(SLICE_SDC) \
	  --out $(SLICE_BUILD)/1_synth.odb $(SLICE_BUILD)/1_synth.v \
	  -- sh -c '$(SLICE_ORFS) clean_synth && $(SLICE_ORFS) synth && \
	    cp $(SLICE_BUILD)/synth/1_synth.odb $(SLICE_BUILD)/1_synth.odb && \
	    cp $(SLICE_BUILD)/synth/1_2_yosys.v $(SLICE_BUILD)/1_synth.v'

slice-floorplan: slice-synth
	$(SLICE_STAGE) $(SLICE_BUILD)/stamps/floorplan --in $(SLICE_BUILD)/1_synth.odb $(SLICE_TCL) \
	  flow/hmac_slice/floorplan.tcl constraints/hmac_slice/pin_order.csv --out $(SLICE_BUILD)/2_floorplan.odb \
	  -- $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/floorplan.log flow/hmac_slice/floorplan.tcl
	$(SLICE_STAGE) $(SLICE_BUILD)/stamps/scan --in $(SLICE_BUILD)/2_floorplan.odb $(SLICE_TCL) \
	  flow/hmac_slice/scan_swap.tcl --out $(SLICE_BUILD)/2_scan.odb \
	  -- $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/scan_swap.log flow/hmac_slice/scan_swap.tcl

slice-pdn: slice-floorplan
	$(SLICE_STAGE) $(SLICE_BUILD)/stamps/pdn --in $(SLICE_BUILD)/2_scan.odb $(SLICE_TCL) \
	  flow/hmac_slice/pdn.tcl --out $(SLICE_BUILD)/3_pdn.odb \
	  -- $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/pdn.log flow/hmac_slice/pdn.tcl

slice-place: slice-pdn
	$(SLICE_STAGE) $(SLICE_BUILD)/stamps/place --in $(SLICE_BUILD)/3_pdn.odb $(SLICE_TCL) $(SLICE_SDC) \
	  flow/hmac_slice/place.tcl --out $(SLICE_BUILD)/3_place.odb $(SLICE_BUILD)/views/hmac_slice.lef \
	  -- $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/place.log flow/hmac_slice/place.tcl
	$(SLICE_STAGE) $(SLICE_BUILD)/stamps/image --in $(SLICE_BUILD)/3_place.odb flow/hmac_slice/image.rb \
	  --out $(SLICE_BUILD)/reports/3_place.png \
	  -- klayout -zz -rd def=$(SLICE_BUILD)/3_place.def -rd png=$(SLICE_BUILD)/reports/3_place.png \
	    -r flow/hmac_slice/image.rb
	$(SLICE_STAGE) $(SLICE_BUILD)/stamps/facts --in $(SLICE_BUILD)/3_place.odb scripts/floorplan_facts.tcl \
	  --out $(SLICE_BUILD)/reports/floorplan_facts.json \
	  -- env FACTS_DB=$(SLICE_BUILD)/3_place.odb FACTS_OUT=$(SLICE_BUILD)/reports/floorplan_facts.json \
	    openroad -threads 2 -no_splash -exit scripts/floorplan_facts.tcl

# timing views for the top, one corner per session
SLICE_VIEW_INPUTS := $(SLICE_BUILD)/3_place.odb flow/hmac_slice/views.tcl $(SLICE_SDC)

.PHONY: slice-views

slice-views: slice-place
	$(SLICE_STAGE) $(SLICE_BUILD)/stamps/view_slow --in $(SLICE_VIEW_INPUTS) --out $(SLICE_BUILD)/views/placed/hmac_slice_slow.lib \
	  -- env VIEW_CORNER=SS $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/view_slow.log flow/hmac_slice/views.tcl
	$(SLICE_STAGE) $(SLICE_BUILD)/stamps/view_typical --in $(SLICE_VIEW_INPUTS) --out $(SLICE_BUILD)/views/placed/hmac_slice_typical.lib \
	  -- env VIEW_CORNER=TT $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/view_typical.log flow/hmac_slice/views.tcl
	$(SLICE_STAGE) $(SLICE_BUILD)/stamps/view_fast --in $(SLICE_VIEW_INPUTS) --out $(SLICE_BUILD)/views/placed/hmac_slice_fast.lib \
	  -- env VIEW_CORNER=FF $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/view_fast.log flow/hmac_slice/views.tcl

# clock tree, routing and finishing
# Each script pins its own thread count, so a stage repeats whatever the caller asks.
SLICE_LYT := $(SLICE_BUILD)/objects/klayout.lyt
SLICE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram7_64x256.lef fakeram7_64x28.lef)
SLICE_GDS := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_,L_220121a.gds R_220121a.gds SL_220121a.gds)
SLICE_FINAL_VIEW_INPUTS := $(SLICE_BUILD)/6_final.odb flow/hmac_slice/final_views.tcl $(SLICE_TCL) $(SLICE_SDC)

.PHONY: slice-cts slice-grt slice-route slice-eco slice-eco-timing slice-eco-timing2 slice-eco-final slice-finish

slice-cts: slice-place
	$(SLICE_STAGE) $(SLICE_BUILD)/stamps/cts --in $(SLICE_BUILD)/3_place.odb $(SLICE_TCL) $(SLICE_SDC) \
	  flow/hmac_slice/hold.tcl flow/hmac_slice/cts.tcl --out $(SLICE_BUILD)/4_cts.odb \
	  -- $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/cts.log flow/hmac_slice/cts.tcl

slice-grt: slice-cts
	$(SLICE_STAGE) $(SLICE_BUILD)/stamps/grt --in $(SLICE_BUILD)/4_cts.odb $(SLICE_TCL) $(SLICE_SDC) \
	  flow/hmac_slice/hold.tcl flow/hmac_slice/grt.tcl --out $(SLICE_BUILD)/5_1_grt.odb $(SLICE_BUILD)/route.guide \
	  -- $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/grt.log flow/hmac_slice/grt.tcl

slice-route: slice-grt
	$(SLICE_STAGE) $(SLICE_BUILD)/stamps/route --in $(SLICE_BUILD)/5_1_grt.odb $(SLICE_BUILD)/route.guide \
	  $(SLICE_TCL) flow/hmac_slice/route.tcl --out $(SLICE_BUILD)/5_route.odb \
	  -- $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/route.log flow/hmac_slice/route.tcl

# last hold repair on extracted parasitics, with only the touched nets rerouted
slice-eco: slice-route
	$(SLICE_STAGE) $(SLICE_BUILD)/stamps/eco --in $(SLICE_BUILD)/5_route.odb $(SLICE_TCL) $(SLICE_SDC) \
	  flow/hmac_slice/hold.tcl flow/common/eco.tcl flow/hmac_slice/eco.tcl --out $(SLICE_BUILD)/5_eco.odb \
	  -- $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/eco.log flow/hmac_slice/eco.tcl

# clock pins and setup on the rerouted layout, with only the changed nets rerouted
slice-eco-timing: slice-eco
	$(SLICE_STAGE) $(SLICE_BUILD)/stamps/eco_timing --in $(SLICE_BUILD)/5_eco.odb $(SLICE_TCL) $(SLICE_SDC) \
	  flow/hmac_slice/hold.tcl flow/common/eco.tcl flow/hmac_slice/eco_timing.tcl --out $(SLICE_BUILD)/5_eco_timing.odb \
	  -- $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/eco_timing.log flow/hmac_slice/eco_timing.tcl

# the same ECO once more on its own output, with a wider hold margin
slice-eco-timing2: slice-eco-timing
	$(SLICE_STAGE) $(SLICE_BUILD)/stamps/eco_timing2 --in $(SLICE_BUILD)/5_eco_timing.odb $(SLICE_TCL) $(SLICE_SDC) \
	  flow/hmac_slice/hold.tcl flow/common/eco.tcl flow/hmac_slice/eco_timing.tcl --out $(SLICE_BUILD)/5_eco_timing2.odb \
	  -- env ECO_ROUND=2 $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/eco_timing2.log flow/hmac_slice/eco_timing.tcl

# last setup and clock-pin repair, with only the changed nets routed again
slice-eco-final: slice-eco-timing2
	$(SLICE_STAGE) $(SLICE_BUILD)/stamps/eco_final --in $(SLICE_BUILD)/5_eco_timing2.odb \
	  $(SLICE_BUILD)/objects/5_eco_timing2.spef $(SLICE_TCL) $(SLICE_SDC) \
	  flow/hmac_slice/hold.tcl flow/common/eco.tcl flow/common/eco_changed_nets.tcl flow/common/eco_scratch_route.tcl \
	  flow/hmac_slice/eco_final.tcl --out $(SLICE_BUILD)/5_eco_final.odb \
	  -- $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/eco_final.log flow/hmac_slice/eco_final.tcl

slice-finish: slice-eco-final
	$(SLICE_STAGE) $(SLICE_BUILD)/stamps/finish --in $(SLICE_BUILD)/5_eco_final.odb $(SLICE_TCL) flow/hmac_slice/finish.tcl \
	  --out $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.def $(SLICE_BUILD)/views/hmac_slice.lef \
	  -- $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/finish.log flow/hmac_slice/finish.tcl
	mkdir -p $(SLICE_BUILD)/objects
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(SLICE_LYT) --lef-files $(SLICE_LEFS) --reference-dir $(SLICE_BUILD)
	$(SLICE_STAGE) $(SLICE_BUILD)/stamps/gds --in $(SLICE_BUILD)/6_final.def $(SLICE_LYT) $(SLICE_GDS) \
	  --out $(SLICE_BUILD)/6_final.gds \
	  -- env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=hmac_slice \
	    -rd in_def=$$(realpath $(SLICE_BUILD))/6_final.def -rd in_files="$(SLICE_GDS)" -rd seal_file= \
	    -rd out_file=$(SLICE_BUILD)/6_final.gds -rd tech_file=$(SLICE_LYT) -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py
	$(SLICE_STAGE) $(SLICE_BUILD)/stamps/final_image --in $(SLICE_BUILD)/6_final.def flow/hmac_slice/image.rb \
	  --out $(SLICE_BUILD)/reports/6_final.png $(SLICE_BUILD)/reports/6_final_small.png \
	  -- klayout -zz -rd def=$(SLICE_BUILD)/6_final.def -rd png=$(SLICE_BUILD)/reports/6_final.png \
	    -rd small=$(SLICE_BUILD)/reports/6_final_small.png -r flow/hmac_slice/image.rb
	$(SLICE_STAGE) $(SLICE_BUILD)/stamps/final_view_typical --in $(SLICE_FINAL_VIEW_INPUTS) \
	  --out $(SLICE_BUILD)/views/hmac_slice_typical.lib \
	    $(SLICE_BUILD)/views/hmac_slice.v $(SLICE_BUILD)/views/hmac_slice.spef $(SLICE_BUILD)/views/hmac_slice.sdc \
	  -- env VIEW_CORNER=TT $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/final_view_typical.log flow/hmac_slice/final_views.tcl
	$(SLICE_STAGE) $(SLICE_BUILD)/stamps/final_view_slow --in $(SLICE_FINAL_VIEW_INPUTS) \
	  --out $(SLICE_BUILD)/views/hmac_slice_slow.lib \
	  -- env VIEW_CORNER=SS $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/final_view_slow.log flow/hmac_slice/final_views.tcl
	$(SLICE_STAGE) $(SLICE_BUILD)/stamps/final_view_fast --in $(SLICE_FINAL_VIEW_INPUTS) \
	  --out $(SLICE_BUILD)/views/hmac_slice_fast.lib \
	  -- env VIEW_CORNER=FF $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/final_view_fast.log flow/hmac_slice/final_views.tcl
