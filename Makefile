# Nith-SIC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

DESIGN := nith_sic
THREADS ?= 8
BUILD ?= build/flow
export FLOW_HOME ?= /opt/orfs/flow
export BUILD THREADS

# RTL as listed in design.json
RTL_FILES := $(shell python3 -c 'import glob, json; print(" ".join(f for p in json.load(open("design.json"))["files"] for f in sorted(glob.glob(p))))')
export RTL_FILES

FLOW_COMMON := flow/settings.tcl flow/open.tcl flow/layer_rc.tcl
SDC := constraints/func.sdc constraints/shift.sdc constraints/common.sdc constraints/ports.sdc
OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)
# The detailed router has a thread count of its own, pinned, since its result repeats only at a fixed count
ROUTE_THREADS ?= 12
# The router runs on jemalloc (Debian's libjemalloc2). On glibc's malloc its memory grew by 9 GB at each tenth of the
# first pass on 12 threads, twice the rate on 8, so the 47 GB machine would run out halfway; glibc limited to two
# arenas (MALLOC_ARENA_MAX=2) spent a fifth of the time in locks and took pin access from 9 to 20 minutes.
ROUTE_MALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps

# Stamp a stage by the content of its inputs, so that a fresh checkout with new file dates reuses the build folder
define stamp
	@mkdir -p $(STAMPS)
	@cat $(2) | sha256sum > $(STAMPS)/$(1).new
	@cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1) && rm $(STAMPS)/$(1).new || mv $(STAMPS)/$(1).new $(STAMPS)/$(1)
endef

SYNTH_INPUTS = $(RTL_FILES) design.json flow/settings.tcl flow/synth.tcl
FLOORPLAN_INPUTS = $(BUILD)/synth/$(DESIGN).v $(FLOW_COMMON) $(SDC) flow/floorplan.tcl
PDN_INPUTS = $(BUILD)/floorplan/$(DESIGN).odb $(FLOW_COMMON) flow/pdn.tcl
SCAN_INPUTS = $(BUILD)/pdn/$(DESIGN).odb $(FLOW_COMMON) flow/scan.tcl
GPL_INPUTS = $(BUILD)/scan/$(DESIGN).odb $(FLOW_COMMON) $(SDC) flow/gpl.tcl
STITCH_INPUTS = $(BUILD)/gpl/$(DESIGN).odb $(FLOW_COMMON) $(SDC) flow/stitch.tcl flow/scan_gate.tcl
PLACE_INPUTS = $(BUILD)/stitch/$(DESIGN).odb $(FLOW_COMMON) $(SDC) flow/place.tcl
CTS_INPUTS = $(BUILD)/place/$(DESIGN).odb $(FLOW_COMMON) $(SDC) flow/cts.tcl flow/clock_plan.tcl flow/restitch.tcl flow/scan_links.tcl
GRT_INPUTS = $(BUILD)/cts/$(DESIGN).odb $(FLOW_COMMON) $(SDC) flow/grt.tcl flow/scan_links.tcl
ROUTE_INPUTS = $(BUILD)/grt/$(DESIGN).odb $(FLOW_COMMON) $(SDC) flow/route.tcl flow/drt.tcl flow/fill.tcl $(STAMPS)/route_iterations.setting
DROUTE_INPUTS = $(BUILD)/route/$(DESIGN).odb $(FLOW_COMMON) $(SDC) flow/droute.tcl flow/drt.tcl flow/fill.tcl $(STAMPS)/droute_iterations.setting
ECO_INPUTS = $(BUILD)/droute/$(DESIGN).odb $(FLOW_COMMON) $(SDC) flow/eco.tcl flow/extract.tcl flow/drt.tcl flow/scan_gate.tcl flow/fill.tcl $(STAMPS)/eco_repair.setting
VT_INPUTS = $(BUILD)/eco/$(DESIGN).odb $(FLOW_COMMON) $(SDC) flow/flavors.tcl flow/extract.tcl flow/vt.tcl flow/vt_swap.tcl
HOLD_INPUTS = $(BUILD)/vt/$(DESIGN).odb $(FLOW_COMMON) $(SDC) flow/flavors.tcl flow/drt.tcl flow/hold_eco.tcl flow/port_buffers.tcl
FINAL_INPUTS = $(BUILD)/hold/$(DESIGN).odb $(FLOW_COMMON) $(SDC) flow/flavors.tcl flow/final.tcl
GDS_INPUTS = $(BUILD)/final/$(DESIGN).def flow/gds.py
IMAGE_INPUTS = $(BUILD)/place/$(DESIGN).odb flow/image.tcl flow/image.py
VIEWS_FROM ?= $(BUILD)/final
VIEWS_DIR ?= $(BUILD)/views
VIEWS_INPUTS = $(VIEWS_FROM)/$(DESIGN).odb $(VIEWS_FROM)/$(DESIGN).spef flow/settings.tcl flow/flavors.tcl flow/layer_rc.tcl $(SDC) flow/views.tcl

.PHONY: FORCE
$(STAMPS)/synth: FORCE
	$(call stamp,synth,$(SYNTH_INPUTS))
$(STAMPS)/floorplan: $(BUILD)/synth/$(DESIGN).v FORCE
	$(call stamp,floorplan,$(FLOORPLAN_INPUTS))
$(STAMPS)/pdn: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call stamp,pdn,$(PDN_INPUTS))
$(STAMPS)/scan: $(BUILD)/pdn/$(DESIGN).odb FORCE
	$(call stamp,scan,$(SCAN_INPUTS))
$(STAMPS)/gpl: $(BUILD)/scan/$(DESIGN).odb FORCE
	$(call stamp,gpl,$(GPL_INPUTS))
$(STAMPS)/stitch: $(BUILD)/gpl/$(DESIGN).odb FORCE
	$(call stamp,stitch,$(STITCH_INPUTS))
$(STAMPS)/place: $(BUILD)/stitch/$(DESIGN).odb FORCE
	$(call stamp,place,$(PLACE_INPUTS))
$(STAMPS)/cts: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call stamp,cts,$(CTS_INPUTS))
$(STAMPS)/grt: $(BUILD)/cts/$(DESIGN).odb FORCE
	$(call stamp,grt,$(GRT_INPUTS))
# ROUTE_ITERATIONS is the last row of the router's schedule (flow/drt.tcl) that the route stage runs, counted from 0
# as the router counts its passes: row 0 lays every net from the global-route guides, rows 3 on repair at markers
# (0 runs the first pass alone). The value is part of the inputs. ROUTE_MINUTES is a time budget for the repair rows
# (0 for none): at the budget the stage saves its database and the droute stage goes on from the next row. It is
# not one of the stage's inputs.
ROUTE_ITERATIONS ?= 64
ROUTE_MINUTES ?= 0
$(STAMPS)/route: $(BUILD)/grt/$(DESIGN).odb FORCE
	@mkdir -p $(STAMPS); echo "ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)" | cmp -s - $(STAMPS)/route_iterations.setting || echo "ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)" > $(STAMPS)/route_iterations.setting
	$(call stamp,route,$(ROUTE_INPUTS))
# DROUTE_ITERATIONS is the last search-and-repair pass, counted from 0 (64, or until no marker is left); -1 keeps the
# routed database. The value is part of the stage's inputs.
DROUTE_ITERATIONS ?= 64
# DROUTE_MINUTES is a time budget for one run of the droute stage (0 for none); a run that reaches it saves the
# database and its next row, fails, and the next make call goes on from there. It is not one of the stage's inputs.
DROUTE_MINUTES ?= 0
$(STAMPS)/droute: $(BUILD)/route/$(DESIGN).odb FORCE
	@mkdir -p $(STAMPS); echo "DROUTE_ITERATIONS=$(DROUTE_ITERATIONS)" | cmp -s - $(STAMPS)/droute_iterations.setting || echo "DROUTE_ITERATIONS=$(DROUTE_ITERATIONS)" > $(STAMPS)/droute_iterations.setting
	$(call stamp,droute,$(DROUTE_INPUTS))
# ECO_REPAIR=0 times the routed database and keeps it unchanged. ECO_ROUTE_ITERATIONS is the router's last pass on
# the ECO's nets, counted from 0 (64 when unset). Both values are part of the stage's inputs.
ECO_REPAIR ?= 1
ECO_ROUTE_ITERATIONS ?= 64
$(STAMPS)/eco: $(BUILD)/droute/$(DESIGN).odb FORCE
	@mkdir -p $(STAMPS); echo "ECO_REPAIR=$(ECO_REPAIR) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS)" | cmp -s - $(STAMPS)/eco_repair.setting || echo "ECO_REPAIR=$(ECO_REPAIR) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS)" > $(STAMPS)/eco_repair.setting
	$(call stamp,eco,$(ECO_INPUTS))
$(STAMPS)/vt: $(BUILD)/eco/$(DESIGN).odb FORCE
	$(call stamp,vt,$(VT_INPUTS))
$(STAMPS)/hold: $(BUILD)/vt/$(DESIGN).odb FORCE
	$(call stamp,hold,$(HOLD_INPUTS))
$(STAMPS)/final: $(BUILD)/hold/$(DESIGN).odb FORCE
	$(call stamp,final,$(FINAL_INPUTS))
$(STAMPS)/gds: $(BUILD)/final/$(DESIGN).odb FORCE
	$(call stamp,gds,$(GDS_INPUTS))
$(STAMPS)/image: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call stamp,image,$(IMAGE_INPUTS))
$(STAMPS)/views: $(VIEWS_FROM)/$(DESIGN).odb FORCE
	$(call stamp,views,$(VIEWS_INPUTS))

# Run one stage, keep its log and time, and show its progress lines
define stage
	@mkdir -p $(LOGS)
	@echo "flow: $(1) started"
	@start=$$(date +%s); set +e; \
	$(2) 2>&1 | tee $(LOGS)/$(1).log | grep --line-buffered -E '^(flow|synth|floorplan|scan|stitch|image|gds|Error|\[ERROR)'; \
	status=$${PIPESTATUS[0]}; set -e; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(1) $$seconds" >> $(LOGS)/times.txt; \
	echo "flow: $(1) took $$seconds s"; \
	exit $$status
endef

.PHONY: all synth floorplan pdn scan gpl stitch place cts grt route droute eco vt hold final gds image image-final check-floorplan scan-flush ci ci-bench ci-flow ci-early ci-floorplan

all: place

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
pdn: $(BUILD)/pdn/$(DESIGN).odb
scan: $(BUILD)/scan/$(DESIGN).odb
gpl: $(BUILD)/gpl/$(DESIGN).odb
stitch: $(BUILD)/stitch/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb
grt: $(BUILD)/grt/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
droute: $(BUILD)/droute/$(DESIGN).odb
eco: $(BUILD)/eco/$(DESIGN).odb
vt: $(BUILD)/vt/$(DESIGN).odb
hold: $(BUILD)/hold/$(DESIGN).odb
final: $(BUILD)/final/$(DESIGN).odb
gds: $(BUILD)/final/$(DESIGN).gds

$(BUILD)/synth/$(DESIGN).v: $(STAMPS)/synth
	$(call stage,synth,yosys -c flow/synth.tcl)

$(BUILD)/floorplan/$(DESIGN).odb: $(STAMPS)/floorplan
	$(call stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/pdn/$(DESIGN).odb: $(STAMPS)/pdn
	$(call stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/scan/$(DESIGN).odb: $(STAMPS)/scan
	$(call stage,scan,$(OPENROAD) flow/scan.tcl)

$(BUILD)/gpl/$(DESIGN).odb: $(STAMPS)/gpl
	$(call stage,gpl,$(OPENROAD) flow/gpl.tcl)

$(BUILD)/stitch/$(DESIGN).odb: $(STAMPS)/stitch
	$(call stage,stitch,$(OPENROAD) flow/stitch.tcl)

$(BUILD)/place/$(DESIGN).odb: $(STAMPS)/place
	$(call stage,place,$(OPENROAD) flow/place.tcl)

$(BUILD)/cts/$(DESIGN).odb: $(STAMPS)/cts
	$(call stage,cts,$(OPENROAD) flow/cts.tcl)

$(BUILD)/grt/$(DESIGN).odb: $(STAMPS)/grt
	$(call stage,grt,$(OPENROAD) flow/grt.tcl)

$(BUILD)/route/$(DESIGN).odb: $(STAMPS)/route
	@test -f $(ROUTE_MALLOC) || { echo "flow: $(ROUTE_MALLOC) not found: apt-get install libjemalloc2"; exit 1; }
	$(call stage,route,ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ROUTE_MINUTES=$(ROUTE_MINUTES) THREADS=$(ROUTE_THREADS) LD_PRELOAD=$(ROUTE_MALLOC) $(OPENROAD:$(THREADS)=$(ROUTE_THREADS)) flow/route.tcl)

$(BUILD)/droute/$(DESIGN).odb: $(STAMPS)/droute
	@test -f $(ROUTE_MALLOC) || { echo "flow: $(ROUTE_MALLOC) not found: apt-get install libjemalloc2"; exit 1; }
	$(call stage,droute,DROUTE_ITERATIONS=$(DROUTE_ITERATIONS) DROUTE_MINUTES=$(DROUTE_MINUTES) THREADS=$(ROUTE_THREADS) LD_PRELOAD=$(ROUTE_MALLOC) $(OPENROAD:$(THREADS)=$(ROUTE_THREADS)) flow/droute.tcl)

# The routed database is extracted in a session of its own, which never saves it, because extract_parasitics drops
# the router's patches. ECO_REPAIR=0 does not time, so it skips the extraction.
# The ECO runs on glibc's malloc, not the router's jemalloc: with jemalloc it stopped with signal 11 (or 6) on run 20's
# routed database each time, on 12 threads, on 4 and with the sizing on one thread, right after its second slew list,
# where the same session on glibc passed on 4 and on 12 threads. glibc keeps at most four arenas here: with its
# default of eight per core, run 20's ECO peaked at 46.9 GB of the machine's 47 in its detailed route, where the route
# stage on jemalloc peaked at 35.9 GB (two arenas slowed the router's pin access about twofold, see above).
$(BUILD)/eco/$(DESIGN).odb: $(STAMPS)/eco
	$(if $(filter 0,$(ECO_REPAIR)),,$(call stage,eco-extract,EXTRACT_STAGE=droute $(OPENROAD) flow/extract.tcl))
	$(call stage,eco,ECO_REPAIR=$(ECO_REPAIR) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) THREADS=$(ROUTE_THREADS) MALLOC_ARENA_MAX=4 $(OPENROAD:$(THREADS)=$(ROUTE_THREADS)) flow/eco.tcl)

# Swap logic cells to RVT or SLVT on the extraction of the ECO database
$(BUILD)/vt/$(DESIGN).odb: $(STAMPS)/vt
	$(call stage,vt-extract,EXTRACT_STAGE=eco $(OPENROAD) flow/extract.tcl)
	$(call stage,vt,$(OPENROAD) flow/vt.tcl)

# Mend endpoints that the swapped database leaves under the hold margin, on glibc's malloc as the ECO (flow/hold_eco.tcl)
$(BUILD)/hold/$(DESIGN).odb: $(STAMPS)/hold
	$(call stage,hold,THREADS=$(ROUTE_THREADS) MALLOC_ARENA_MAX=4 $(OPENROAD:$(THREADS)=$(ROUTE_THREADS)) flow/hold_eco.tcl)

$(BUILD)/final/$(DESIGN).odb: $(STAMPS)/final
	$(call stage,final,$(OPENROAD) flow/final.tcl)

# Stream the final DEF with the kit's cell GDS of every flavour (flow/flavors.tcl)
PYTHON_EXE ?= python3
KIT_FLAVORS := L R SL
KIT_GDS := $(foreach tag,$(KIT_FLAVORS),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,$(KIT_FLAVORS),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(foreach macro,fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
$(BUILD)/final/$(DESIGN).gds: $(STAMPS)/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(BUILD)/final/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(BUILD)/final
	$(call stage,gds,$(PYTHON_EXE) flow/gds.py $(DESIGN) $(BUILD)/final/$(DESIGN).def $(BUILD)/final/klayout.lyt $(BUILD)/final/$(DESIGN).gds $(KIT_GDS))

# Layout picture of the routed design, M2 to M7
image-final: $(BUILD)/final/$(DESIGN).png

$(BUILD)/final/$(DESIGN).png: $(BUILD)/final/$(DESIGN).gds flow/layout_image.py
	klayout -zz -r flow/layout_image.py -rd gds_file=$< -rd layer_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png_file=$@

# Layout picture of the placed design
image: $(BUILD)/place/$(DESIGN).png

$(BUILD)/place/$(DESIGN).png: $(STAMPS)/image
	$(call stage,image,$(OPENROAD) flow/image.tcl)

# Abstract and one Liberty model per corner of the final database, each in a session of its own
.PHONY: views check-views
VIEW_CORNERS := ss tt ff
views: $(VIEWS_DIR)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)

$(VIEWS_DIR)/$(DESIGN).lef: $(STAMPS)/views
	$(call stage,views-lef,VIEW=lef VIEWS_FROM=$(VIEWS_FROM) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl)

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(STAMPS)/views
	$(call stage,views-$*,VIEW=$* VIEWS_FROM=$(VIEWS_FROM) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl)

# Compare the clock-to-output of the slow and fast models
check-views:
	python3 scripts/check_views.py $(VIEWS_DIR)/$(DESIGN)_ss.lib $(VIEWS_DIR)/$(DESIGN)_ff.lib

# Hand-off folder and its check
include flow/handoff.mk

# Floorplan and scan targets on the latest placed database
PLACED ?= $(BUILD)/place/$(DESIGN).odb
check-floorplan:
	PLACED=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl

# Shift a pattern through every scan chain of the placed netlist
scan-flush:
	PLACED=$(PLACED) $(OPENROAD) scripts/scan_flush/scan_flush.tcl

# Targets that the sign-off command does not measure, judged on the latest netlist and placed database
.PHONY: project-checks project-vt-share project-gated-share project-cell-count project-four-state project-scan-flush project-power
NETLIST ?= $(BUILD)/synth/$(DESIGN).v
PROJECT_CHECKS := scan-flush four-state cell-count vt-share gated-share power
project-checks:
	@passed=0; failed=0; \
	for check in $(PROJECT_CHECKS); do \
	  echo "project-checks: $$check started"; \
	  if $(MAKE) --no-print-directory project-$$check; then \
	    passed=$$((passed + 1)); echo "project-checks: $$check passed"; \
	  else \
	    failed=$$((failed + 1)); echo "project-checks: $$check failed"; \
	  fi; \
	done; \
	echo "project-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

project-scan-flush: scan-flush

# Standard-cell power of the routed database at full, partial and idle load
project-power:
	DB=$(BUILD)/final/$(DESIGN).odb $(OPENROAD) scripts/project/power/power.tcl

# The share is that of the final database, where the threshold-voltage stage has swapped cells
project-vt-share:
	DB=$(BUILD)/final/$(DESIGN).odb $(OPENROAD) scripts/project/vt_share.tcl

project-gated-share:
	DB=$(PLACED) $(OPENROAD) scripts/project/gated_share.tcl

# The cell count is that of the synthesized netlist and the starting utilization that of the scan-swapped database,
# whatever NETLIST and PLACED the other checks read, because global placement removes synthesized buffers
project-cell-count:
	NETLIST=$(BUILD)/synth/$(DESIGN).v DB=$(BUILD)/scan/$(DESIGN).odb $(OPENROAD) scripts/project/cell_count.tcl

project-four-state:
	NETLIST=$(NETLIST) WORK=$(BUILD)/four_state python3 scripts/project/four_state/four_state.py netlist

# Whole sign-off: the flow to GDS from the committed files, the sign-off command in every mode, then the project's own checks
# The build folder is reused stage by stage wherever the content of a stage's inputs is unchanged.
.PHONY: signoff signoff-command signoff-project
SIGNOFF_OUT ?= build/signoff/full
PROJECT_THREADS ?= 4
signoff: gds
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@echo "signoff: the sign-off command and the project checks run side by side, logs in $(SIGNOFF_OUT).log and $(SIGNOFF_OUT)-project.log"
	@failed=0; \
	$(MAKE) --no-print-directory signoff-command > $(SIGNOFF_OUT).log 2>&1 & command=$$!; \
	$(MAKE) --no-print-directory signoff-project THREADS=$(PROJECT_THREADS) > $(SIGNOFF_OUT)-project.log 2>&1 & project=$$!; \
	wait $$command || failed=$$((failed + 1)); \
	wait $$project || failed=$$((failed + 1)); \
	tail -40 $(SIGNOFF_OUT).log; grep '^project-checks:' $(SIGNOFF_OUT)-project.log; \
	echo "signoff: $$failed of 2 parts failed, see $(SIGNOFF_OUT)/ and the logs above"; \
	test $$failed -eq 0

signoff-command:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

signoff-project:
	$(MAKE) --no-print-directory project-checks PLACED=$(BUILD)/final/$(DESIGN).odb NETLIST=$(BUILD)/final/$(DESIGN).v

# Continuous integration
CI_STEPS := bench flow early floorplan
ci:
	@passed=0; failed=0; flow_failed=0; start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step started"; \
	  if [ "$$flow_failed" = 1 ] && [ $$step != bench ]; then \
	    failed=$$((failed + 1)); echo "ci: $$step failed, not run because the flow failed"; \
	  elif $(MAKE) --no-print-directory ci-$$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step failed"; \
	    [ $$step != flow ] || flow_failed=1; \
	  fi; \
	done; \
	echo "ci: took $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci-bench

ci-flow: stitch

ci-early:
	test -f $(BUILD)/stitch/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/stitch/$(DESIGN).odb --out build/signoff/ci-early

ci-floorplan:
	test -f $(BUILD)/stitch/$(DESIGN).odb
	PLACED=$(BUILD)/stitch/$(DESIGN).odb $(OPENROAD) scripts/check_floorplan.tcl

# IR feed points for signoff/nith_sic.toml ([power] sources), from the power grid of the pdn stage
.PHONY: bump-sites
bump-sites: $(BUILD)/pdn/$(DESIGN).odb
	@DB=$< $(OPENROAD:$(THREADS)=1) scripts/bump_sites.tcl 2>&1 | grep -E '^(#|sources|  \[|\])'
