# Implementation flow: a stage is redone when the content of its inputs changes
THREADS ?= 8
OPENROAD ?= openroad
YOSYS ?= yosys
STAMP := python3 flow/stamp.py
FLOW_LEVELS := dfa_walker dfa_front dfa_top
PLACED_LEVELS := dfa_walker dfa_front
FLOW_ENV = LEVEL=$(1) THREADS=$(THREADS)
ROAD = $(FLOW_ENV) $(OPENROAD) -no_init -no_splash -exit -log build/$(1)/$(2).log flow/lib/$(3).tcl

.PHONY: FORCE flow-all ci-place check-floorplan budgets sizing
FORCE:

KIT_FILES := flow/lib/kit.tcl
ROAD_FILES := flow/lib/common.tcl $(KIT_FILES)
STRIP_FILES := flow/strip.py flow/pins.py rtl/dfa_pkg.sv rtl/dfa_walker.sv rtl/dfa_front.sv

# Synthesis of every level: hash, then netlist
define synth_rules
build/$(1)/1_synth.hash: FORCE
	@$(STAMP) $$@ flow/lib/synth.tcl $(KIT_FILES) --setup flow/$(1)/setup.tcl --groups design synth \
	  --sources "synth(sources)"

build/$(1)/synth.v: build/$(1)/1_synth.hash
	$(FLOW_ENV) $(YOSYS) -q -l build/$(1)/1_synth.log -c flow/lib/synth.tcl

.PHONY: synth-$(1)
synth-$(1): build/$(1)/synth.v
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call synth_rules,$(level))))

# Physical stages of a level with a floorplan: hash, then database
define place_rules
# The pin plan is written first and stamped by its content, so that a change
# of the planner that leaves a level's pins where they were keeps its stages
build/$(1)/2_1_floorplan.hash: build/$(1)/1_synth.hash FORCE
	@mkdir -p build/$(1) && python3 flow/pins.py $(1) --out build/$(1)/pins.tcl
	@$(STAMP) $$@ $$< flow/lib/floorplan.tcl flow/lib/pdn.tcl flow/$(1)/floorplan.tcl $(ROAD_FILES) \
	  $(filter-out flow/pins.py,$(STRIP_FILES)) build/$(1)/pins.tcl \
	  --setup flow/$(1)/setup.tcl --groups design floorplan pdn --strip-setups flow/dfa_walker/setup.tcl flow/dfa_front/setup.tcl

build/$(1)/2_1_floorplan.odb: build/$(1)/2_1_floorplan.hash build/$(1)/synth.v
	$(call ROAD,$(1),2_1_floorplan,floorplan)

build/$(1)/2_2_scan.hash: build/$(1)/2_1_floorplan.hash FORCE
	@$(STAMP) $$@ $$< flow/lib/scan.tcl $(ROAD_FILES) --setup flow/$(1)/setup.tcl --groups design scan

build/$(1)/2_2_scan.odb: build/$(1)/2_2_scan.hash build/$(1)/2_1_floorplan.odb
	$(call ROAD,$(1),2_2_scan,scan)

build/$(1)/3_1_global_place.hash: build/$(1)/2_2_scan.hash FORCE
	@$(STAMP) $$@ $$< flow/lib/global_place.tcl flow/lib/stitch.tcl $(ROAD_FILES) $(wildcard constraints/$(1)_*.sdc) \
	  --setup flow/$(1)/setup.tcl --groups design scan place

build/$(1)/3_1_global_place.odb: build/$(1)/3_1_global_place.hash build/$(1)/2_2_scan.odb
	$(call ROAD,$(1),3_1_global_place,global_place)

build/$(1)/3_place.hash: build/$(1)/3_1_global_place.hash FORCE
	@$(STAMP) $$@ $$< flow/lib/place.tcl $(wildcard flow/$(1)/place.tcl) $(ROAD_FILES) --setup flow/$(1)/setup.tcl --groups design place

build/$(1)/3_place.odb: build/$(1)/3_place.hash build/$(1)/3_1_global_place.odb
	$(call ROAD,$(1),3_place,place)

build/$(1)/4_cts.hash: build/$(1)/3_place.hash FORCE
	@$(STAMP) $$@ $$< flow/lib/cts.tcl flow/lib/clock_balance.tcl flow/lib/top_clock_pads.tcl flow/$(1)/clock.tcl $(ROAD_FILES) --setup flow/$(1)/setup.tcl --groups design place cts

build/$(1)/4_cts.odb: build/$(1)/4_cts.hash build/$(1)/3_place.odb
	$(call ROAD,$(1),4_cts,cts)

.PHONY: floorplan-$(1) scan-$(1) global-place-$(1) place-$(1) cts-$(1) check-floorplan-$(1)
floorplan-$(1): build/$(1)/2_1_floorplan.odb
scan-$(1): build/$(1)/2_2_scan.odb
global-place-$(1): build/$(1)/3_1_global_place.odb
place-$(1): build/$(1)/3_place.odb
cts-$(1): build/$(1)/4_cts.odb

# Floorplan and scan check, on global placement unless CHECK_STAGE names another
check-floorplan-$(1): build/$(1)/$$(or $$(CHECK_STAGE),3_1_global_place).odb
	$(OPENROAD) -python -exit flow/check_floorplan.py $(1) $$<
endef
$(foreach level,$(PLACED_LEVELS),$(eval $(call place_rules,$(level))))

# Abstracts for the top and for the hand-off: LEF, and Liberty at the slow,
# typical and fast corners, each corner in a session of its own;
# ABSTRACT_STAGE=3_place lets the top start before the partition is routed
ABSTRACT_STAGE ?= final
define abstract_rules
build/$(1)/abstract/$(1).lef build/$(1)/abstract/$(1)_SS.lib build/$(1)/abstract/$(1)_FF.lib \
  build/$(1)/abstract/$(1)_TT.lib &: build/$(1)/$$(ABSTRACT_STAGE).odb flow/lib/abstract.tcl flow/lib/extract.tcl \
  flow/lib/rvt_views.tcl
	for corner in slow fast typical; do \
	  $(FLOW_ENV) ABSTRACT_STAGE=$$(ABSTRACT_STAGE) ABSTRACT_CORNER=$$$$corner $(OPENROAD) -no_init -no_splash -exit \
	    -log build/$(1)/abstract_$$$$corner.log flow/lib/abstract.tcl || exit 1; \
	done

.PHONY: abstract-$(1)
abstract-$(1): build/$(1)/abstract/$(1).lef build/$(1)/abstract/$(1)_SS.lib build/$(1)/abstract/$(1)_FF.lib \
  build/$(1)/abstract/$(1)_TT.lib
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call abstract_rules,$(level))))

# Routing stages, fill and GDS. The GDS is streamed by KLayout from the
# kit's cell GDS; the SRAMs have LEF abstracts only and stay empty cells.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_GDS := $(foreach vt,L SL R,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram7_256x32.lef $(KIT_DIR)/lef/fakeram7_64x256.lef
# The top's GDS takes the partitions' own, and its DEF their abstracts
GDS_PARTS_dfa_top := build/dfa_front/final.gds build/dfa_walker/final.gds
LEF_PARTS_dfa_top := build/dfa_front/abstract/dfa_front.lef build/dfa_walker/abstract/dfa_walker.lef
build/dfa_top/final.gds: $(GDS_PARTS_dfa_top)

# The routed database that the final stage fills: a timing ECO on extracted
# parasitics that routes the level again, detailed routing continued on its
# written database, then a threshold swap on the final routes that moves no
# cell and changes no wire, then two rounds of a sizing ECO on those routes
# that route again only the nets of the cells that they resize or add; the
# second judges the routes that the first made.
ROUTED_dfa_walker := 5_6_size_eco
ROUTED_dfa_front := 5_6_size_eco
ROUTED_dfa_top := 5_7_hold_eco

define eco_rules
build/$(1)/5_3_eco.hash: build/$(1)/5_2_route.hash FORCE
	@$(STAMP) $$@ $$< flow/lib/timing_eco.tcl flow/lib/clock_split.tcl flow/lib/extract.tcl flow/lib/corners.tcl \
	  $(wildcard flow/$(1)/route.tcl) $(ROAD_FILES) --setup flow/$(1)/setup.tcl \
	  --groups design place cts route eco

build/$(1)/5_3_eco.odb: build/$(1)/5_3_eco.hash build/$(1)/5_2_route.odb
	$(call ROAD,$(1),5_3_eco,timing_eco)

# Detailed routing continued on the ECO's written database
build/$(1)/5_3_eco_continue.hash: build/$(1)/5_3_eco.hash FORCE
	@$(STAMP) $$@ $$< flow/lib/eco_continue.tcl flow/lib/route_continue.tcl $(ROAD_FILES) \
	  --setup flow/$(1)/setup.tcl --groups design route

build/$(1)/5_3_eco_continue.odb: build/$(1)/5_3_eco_continue.hash build/$(1)/5_3_eco.odb
	$(call ROAD,$(1),5_3_eco_continue,eco_continue)

build/$(1)/5_4_vt_eco.hash: build/$(1)/5_3_eco_continue.hash FORCE
	@$(STAMP) $$@ $$< flow/lib/vt_eco.tcl flow/lib/rvt_views.tcl flow/lib/extract.tcl flow/lib/corners.tcl $(ROAD_FILES) \
	  --setup flow/$(1)/setup.tcl --groups design eco

build/$(1)/5_4_vt_eco.odb: build/$(1)/5_4_vt_eco.hash build/$(1)/5_3_eco_continue.odb
	$(call ROAD,$(1),5_4_vt_eco,vt_eco)

# Sizing ECO: the sizes are chosen on the extracted routes in one session
# and applied to the routed database, and its nets routed, in another
build/$(1)/5_5_size_eco.hash: build/$(1)/5_4_vt_eco.hash FORCE
	@$(STAMP) $$@ $$< flow/lib/size_eco.tcl flow/lib/size_route.tcl flow/lib/route_continue.tcl \
	  flow/lib/rvt_views.tcl flow/lib/extract.tcl flow/lib/corners.tcl $(ROAD_FILES) \
	  --setup flow/$(1)/setup.tcl --groups design place route resize

build/$(1)/5_5_size_eco.odb: build/$(1)/5_5_size_eco.hash build/$(1)/5_4_vt_eco.odb
	SIZE_IN=5_4_vt_eco SIZE_OUT=5_5_size_eco $(call ROAD,$(1),5_5_size_choice,size_eco)
	SIZE_IN=5_4_vt_eco SIZE_IN_DRC=5_3_eco_continue SIZE_OUT=5_5_size_eco $(call ROAD,$(1),5_5_size_eco,size_route)

# Its second round, on the first round's routes
build/$(1)/5_6_size_eco.hash: build/$(1)/5_5_size_eco.hash FORCE
	@$(STAMP) $$@ $$< flow/lib/size_eco.tcl flow/lib/size_route.tcl flow/lib/route_continue.tcl \
	  flow/lib/rvt_views.tcl flow/lib/extract.tcl flow/lib/corners.tcl $(ROAD_FILES) \
	  --setup flow/$(1)/setup.tcl --groups design place route resize

build/$(1)/5_6_size_eco.odb: build/$(1)/5_6_size_eco.hash build/$(1)/5_5_size_eco.odb
	SIZE_IN=5_5_size_eco SIZE_OUT=5_6_size_eco $(call ROAD,$(1),5_6_size_choice,size_eco)
	SIZE_IN=5_5_size_eco SIZE_IN_DRC=5_5_size_eco SIZE_OUT=5_6_size_eco $(call ROAD,$(1),5_6_size_eco,size_route)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call eco_rules,$(level))))

# The top's clock leaf ECO on its final routes, in rounds: a buffer for
# each group of flops over the leaf limit, chosen on the extraction of the
# routes before (5_6_leaf_rN.leaves), put in and routed by the sizing ECO's
# second session (5_6_leaf_rN.odb). The rounds end at the first choice that
# puts in nothing, which the round after the last always is; the last
# routes are the stage's.
build/dfa_top/5_6_leaf_eco.hash: build/dfa_top/5_6_size_eco.hash FORCE
	@$(STAMP) $@ $< flow/lib/leaf_eco.tcl flow/lib/clock_split.tcl flow/lib/size_route.tcl \
	  flow/lib/route_continue.tcl flow/lib/rvt_views.tcl flow/lib/extract.tcl flow/lib/corners.tcl $(ROAD_FILES) \
	  --setup flow/dfa_top/setup.tcl --groups design place route resize leaf_eco

build/dfa_top/5_6_leaf_eco.odb: build/dfa_top/5_6_leaf_eco.hash build/dfa_top/5_6_size_eco.odb
	rm -f build/dfa_top/5_6_leaf_r*
	set -e; from=5_6_size_eco; round=1; \
	while :; do \
	  LEAF_ROUND=$$round SIZE_IN=$$from SIZE_OUT=5_6_leaf_r$$round \
	    $(call ROAD,dfa_top,5_6_leaf_r$$round.choice,leaf_eco); \
	  if ! grep -q -v '^#' build/dfa_top/5_6_leaf_r$$round.leaves; then break; fi; \
	  SIZE_IN=$$from SIZE_IN_DRC=$$from SIZE_OUT=5_6_leaf_r$$round \
	    $(call ROAD,dfa_top,5_6_leaf_r$$round,size_route); \
	  from=5_6_leaf_r$$round; round=$$((round + 1)); \
	done; \
	cp build/dfa_top/$$from.drc.rpt build/dfa_top/5_6_leaf_eco.drc.rpt; \
	cp build/dfa_top/$$from.odb build/dfa_top/5_6_leaf_eco.odb

# The top's hold ECO on its final routes: delay cells chosen on the leaf
# ECO's extraction, put in and routed by the sizing ECO's second session
build/dfa_top/5_7_hold_eco.hash: build/dfa_top/5_6_leaf_eco.hash FORCE
	@$(STAMP) $@ $< flow/lib/hold_eco.tcl flow/lib/size_route.tcl flow/lib/route_continue.tcl \
	  flow/lib/rvt_views.tcl flow/lib/extract.tcl flow/lib/corners.tcl $(ROAD_FILES) \
	  --setup flow/dfa_top/setup.tcl --groups design place route resize hold_eco

build/dfa_top/5_7_hold_eco.odb: build/dfa_top/5_7_hold_eco.hash build/dfa_top/5_6_leaf_eco.odb
	SIZE_IN=5_6_leaf_eco SIZE_OUT=5_7_hold_eco $(call ROAD,dfa_top,5_7_hold_choice,hold_eco)
	SIZE_IN=5_6_leaf_eco SIZE_IN_DRC=5_6_leaf_eco SIZE_OUT=5_7_hold_eco $(call ROAD,dfa_top,5_7_hold_eco,size_route)

# The stage that global routing starts from: the top's clock pads are
# balanced on global routes in a stage of their own
TREE_dfa_walker := 4_cts
TREE_dfa_front := 4_cts
TREE_dfa_top := 4_1_clock_routes

build/dfa_top/4_1_clock_routes.hash: build/dfa_top/4_cts.hash FORCE
	@$(STAMP) $@ $< flow/lib/clock_routes.tcl flow/dfa_top/balance.tcl flow/lib/clock_balance.tcl \
	  flow/lib/top_clock_pads.tcl flow/lib/top_views.tcl $(ROAD_FILES) $(TOP_VIEWS) \
	  --setup flow/dfa_top/setup.tcl --groups design place cts route

build/dfa_top/4_1_clock_routes.odb: build/dfa_top/4_1_clock_routes.hash build/dfa_top/4_cts.odb
	$(call ROAD,dfa_top,4_1_clock_routes,clock_routes)

define route_rules
build/$(1)/5_1_global_route.hash: build/$(1)/$(TREE_$(1)).hash FORCE
	@$(STAMP) $$@ $$< flow/lib/global_route.tcl $(wildcard flow/$(1)/route.tcl) \
	  $(ROAD_FILES) --setup flow/$(1)/setup.tcl --groups design place cts route

build/$(1)/5_1_global_route.odb: build/$(1)/5_1_global_route.hash build/$(1)/$(TREE_$(1)).odb
	$(call ROAD,$(1),5_1_global_route,global_route)

build/$(1)/5_2_route.hash: build/$(1)/5_1_global_route.hash FORCE
	@$(STAMP) $$@ $$< flow/lib/route.tcl flow/lib/corners.tcl $(ROAD_FILES) --setup flow/$(1)/setup.tcl --groups design route

build/$(1)/5_2_route.odb: build/$(1)/5_2_route.hash build/$(1)/5_1_global_route.odb
	$(call ROAD,$(1),5_2_route,route)

build/$(1)/final.hash: build/$(1)/$(ROUTED_$(1)).hash FORCE
	@$(STAMP) $$@ $$< flow/lib/final.tcl flow/lib/rvt_views.tcl flow/lib/extract.tcl flow/lib/corners.tcl $(ROAD_FILES) \
	  --setup flow/$(1)/setup.tcl --groups design

build/$(1)/final.odb: build/$(1)/final.hash build/$(1)/$(ROUTED_$(1)).odb
	ROUTED=$(ROUTED_$(1)) $(call ROAD,$(1),6_final,final)

build/$(1)/final.gds: build/$(1)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output build/$(1)/klayout.lyt --lef-files $(KIT_LEFS) $(LEF_PARTS_$(1)) --reference-dir build/$(1)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/final.def \
	  -rd in_files="$(KIT_GDS) $(GDS_PARTS_$(1))" -rd seal_file="" -rd out_file=build/$(1)/final.gds \
	  -rd tech_file=build/$(1)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py

# Routing repair trial on the routed database, outside the main chain
.PHONY: route-repair-trial-$(1)
route-repair-trial-$(1): build/$(1)/5_2_route.odb
	$(call ROAD,$(1),5_3_repair,route_repair)

.PHONY: route-trial-$(1) global-route-$(1) route-$(1) final-$(1)
route-trial-$(1): build/$(1)/3_place.odb
	$(FLOW_ENV) ROUTE_FROM=3_place $(OPENROAD) -no_init -no_splash -exit -log build/$(1)/3_place_route_trial.log \
	  flow/lib/global_route.tcl
global-route-$(1): build/$(1)/5_1_global_route.odb
route-$(1): build/$(1)/5_2_route.odb
final-$(1): build/$(1)/final.gds
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call route_rules,$(level))))

# Layout picture for the run records, kept small by a reduced palette: the
# cells of the last routed stage, before the final stage's fill covers them
# (of the final database the picture shows no cell), or of PICTURE_STAGE
define picture_rules
.PHONY: picture-$(1)
picture-$(1): build/$(1)/$$(or $$(PICTURE_STAGE),$$(ROUTED_$(1))).odb
	PICTURE_DB=$$< PICTURE_OUT=build/$(1)/layout.png PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/lib/picture.tcl
	convert build/$(1)/layout.png -colors 8 runs/layout_$(1).png
endef
$(foreach level,$(PLACED_LEVELS),$(eval $(call picture_rules,$(level))))

# The routed strip from the top's GDS, partitions' layouts included
.PHONY: picture-strip
picture-strip: build/dfa_top/final.gds
	QT_QPA_PLATFORM=offscreen klayout -b -r flow/strip_picture.py -rd gds=$< -rd out=runs/layout_strip.png

# Placement density of a stage with the gcells that its global route left
# congested, for the run records
DENSITY_STAGE ?= 4_cts
define density_rules
.PHONY: density-$(1)
density-$(1): build/$(1)/$$(DENSITY_STAGE).odb
	$(OPENROAD) -python -no_splash -exit flow/density_map.py $$< build/$(1)/density.ppm \
	  $$(if $$(wildcard build/$(1)/5_1_global_route.congestion.rpt),--congestion build/$(1)/5_1_global_route.congestion.rpt)
	convert build/$(1)/density.ppm -scale 300% -colors 16 runs/density_$(1).png
endef
$(foreach level,$(PLACED_LEVELS),$(eval $(call density_rules,$(level))))

flow-all: $(foreach level,$(PLACED_LEVELS),place-$(level)) synth-dfa_top

# Generated inputs, committed with their generators
budgets:
	python3 flow/budgets.py

# Port budget table of the integration notes
.PHONY: budget-table
budget-table:
	python3 flow/budget_table.py doc/integration.rst

# Hand-off views of every level from its final database, with a manifest.
# Nothing is built here: a missing or stale input fails the target.
# VIEWS_BUILD names another build folder to read.
VIEWS_BUILD ?= build
VIEWS_DIR ?= build/views
VIEWS_LEVELS ?= $(FLOW_LEVELS)
.PHONY: views
views:
	python3 flow/views.py --build $(VIEWS_BUILD) --out $(VIEWS_DIR) --threads $(THREADS) $(VIEWS_LEVELS)

sizing:
	python3 flow/sizing.py $(PLACED_LEVELS)

# CI: the walker through global placement, with the checks that stop a landing
ci-place: build/dfa_walker/3_1_global_place.odb
	$(call ROAD,dfa_walker,ci_checks,checks)

check-floorplan: check-floorplan-dfa_walker

# Nets across the walker's band at placement, against its tracks: the gate
# before routing
.PHONY: band-crossings
band-crossings: build/dfa_walker/$(or $(CHECK_STAGE),3_place).odb
	$(OPENROAD) -python -no_splash -exit flow/band_crossings.py $< > build/dfa_walker/band_crossings.txt; \
	  status=$$?; cat build/dfa_walker/band_crossings.txt; exit $$status

# Top level: the strip's floorplan places the partitions from their views,
# then the top runs the partitions' stages on its own logic
TOP_VIEWS := $(foreach level,$(PLACED_LEVELS),build/$(level)/abstract/$(level).lef \
  build/$(level)/abstract/$(level)_SS.lib build/$(level)/abstract/$(level)_FF.lib build/$(level)/abstract/$(level)_TT.lib)
TOP_FILES := flow/lib/top_floorplan.tcl flow/lib/top_pdn.tcl flow/lib/top_views.tcl flow/dfa_top/floorplan.tcl

build/dfa_top/2_1_floorplan.hash: build/dfa_top/1_synth.hash $(TOP_VIEWS) FORCE
	@$(STAMP) $@ $< $(TOP_FILES) $(ROAD_FILES) $(STRIP_FILES) $(TOP_VIEWS) rtl/dfa_top.sv \
	  --setup flow/dfa_top/setup.tcl --groups design floorplan pdn

build/dfa_top/2_1_floorplan.odb: build/dfa_top/2_1_floorplan.hash build/dfa_top/synth.v
	$(call ROAD,dfa_top,2_1_floorplan,top_floorplan)

build/dfa_top/2_2_scan.hash: build/dfa_top/2_1_floorplan.hash FORCE
	@$(STAMP) $@ $< flow/lib/scan.tcl $(ROAD_FILES) --setup flow/dfa_top/setup.tcl --groups design scan

build/dfa_top/2_2_scan.odb: build/dfa_top/2_2_scan.hash build/dfa_top/2_1_floorplan.odb
	$(call ROAD,dfa_top,2_2_scan,scan)

build/dfa_top/3_1_global_place.hash: build/dfa_top/2_2_scan.hash FORCE
	@$(STAMP) $@ $< flow/lib/global_place.tcl flow/lib/top_stitch.tcl $(ROAD_FILES) $(wildcard constraints/dfa_top_*.sdc) \
	  --setup flow/dfa_top/setup.tcl --groups design scan place

build/dfa_top/3_1_global_place.odb: build/dfa_top/3_1_global_place.hash build/dfa_top/2_2_scan.odb
	$(call ROAD,dfa_top,3_1_global_place,global_place)

build/dfa_top/3_place.hash: build/dfa_top/3_1_global_place.hash FORCE
	@$(STAMP) $@ $< flow/lib/place.tcl $(ROAD_FILES) --setup flow/dfa_top/setup.tcl --groups design place

build/dfa_top/3_place.odb: build/dfa_top/3_place.hash build/dfa_top/3_1_global_place.odb
	$(call ROAD,dfa_top,3_place,place)

build/dfa_top/4_cts.hash: build/dfa_top/3_place.hash FORCE
	@$(STAMP) $@ $< flow/lib/cts.tcl flow/lib/clock_balance.tcl flow/dfa_top/clock.tcl $(ROAD_FILES) $(TOP_VIEWS) \
	  --setup flow/dfa_top/setup.tcl --groups design place cts

build/dfa_top/4_cts.odb: build/dfa_top/4_cts.hash build/dfa_top/3_place.odb
	$(call ROAD,dfa_top,4_cts,cts)

.PHONY: floorplan-dfa_top scan-dfa_top global-place-dfa_top place-dfa_top cts-dfa_top provisional-views
floorplan-dfa_top: build/dfa_top/2_1_floorplan.odb
scan-dfa_top: build/dfa_top/2_2_scan.odb
global-place-dfa_top: build/dfa_top/3_1_global_place.odb
place-dfa_top: build/dfa_top/3_place.odb
cts-dfa_top: build/dfa_top/4_cts.odb

# Provisional partition views from their placements, for the top until the
# partitions' own abstracts exist; one session a corner
provisional-views:
	mkdir -p build/dfa_top/provisional
	for level in $(PLACED_LEVELS); do for corner in SS FF; do \
	  LEVEL=$$level CORNER=$$corner THREADS=$(THREADS) $(OPENROAD) -no_init -no_splash -exit \
	    -log build/dfa_top/provisional_$${level}_$$corner.log flow/lib/top_provisional.tcl || exit 1; done; done

# The top's own figures, and each partition port's link as the routed top
# times it, which the budgets take up
build/dfa_top/links.tsv: build/dfa_top/final.odb $(TOP_VIEWS) flow/lib/top_links.tcl flow/lib/extract.tcl flow/lib/rvt_views.tcl
	$(call ROAD,dfa_top,links,top_links)

.PHONY: report-dfa_top budgets-from-top
report-dfa_top: build/dfa_top/3_place.odb
	$(call ROAD,dfa_top,report,top_report)

budgets-from-top: build/dfa_top/links.tsv
	python3 flow/budgets.py
