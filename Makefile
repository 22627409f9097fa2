# Severn-GPC build

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
# Each level's flow runs at the thread count that its config.mk pins (NUM_CORES), so that runs compare stage by
# stage (runs/repeatability.rst). Sign-off runs take SIGNOFF_JOBS cores.
SIGNOFF_JOBS ?= 12
export TMPDIR ?= /tmp

LANE_WORK := $(CURDIR)/build/gpc_lane
TOP_WORK := $(CURDIR)/build/gpc_top
LANE_RESULTS := $(LANE_WORK)/results/ihp-sg13g2/gpc_lane/base
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/gpc_top/base
# The flow's own make runs one target at a time: under make -j2 its floorplan rules raced and it stopped at once
# (no rule to make 2_1_floorplan.sdc)
ORFS_LANE := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk \
             FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(LANE_WORK)
ORFS_TOP := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
            FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(TOP_WORK)

.PHONY: all model xcheck bench inside hub port mutants lane-place lane-place-views top-place early floorplan ci \
        lane-final lane-views top-final views handoff signoff signoff-lane signoff-top project-checks pictures doc-tables \
        bank-duty clean

all: signoff

# Reference model and the cases that it generates
model:
	python3 model/gpc_model.py --selftest
	python3 model/gen_cases.py --check

# Testbench on RTL, both levels
bench:
	signoff lock
	signoff run signoff/gpc_top.toml --only lock,design,bench --out build/signoff/bench_top
	signoff run signoff/gpc_lane.toml --only lock,design,bench --out build/signoff/bench_lane

xcheck:
	scripts/xcheck.sh

# Testbench runs with the fetch, arbiter, lane clock gate and window checks inside the design
INSIDE_OUT := $(CURDIR)/build/inside
inside:
	tb/inside.sh --out $(INSIDE_OUT) --jobs 4

# Fetch hub testbench on the hub alone, and on mutated copies that it must fail
hub:
	tb/hub.sh --out $(CURDIR)/build/hub --jobs 2

# Lane port register testbench on the whole top, and on mutated copies that it must fail
port:
	tb/port.sh --out $(CURDIR)/build/port --jobs 2

mutants:
	signoff run signoff/gpc_top.toml --only lock,design,bench,mutants --out build/signoff/mutants_top

# Placement of each level
lane-place:
	$(ORFS_LANE) place

lane-place-views: lane-place
	flow/lane/views.sh 3_place.odb

top-place: lane-place-views
	$(ORFS_TOP) place

# Constraints and floorplan checks on the placed levels
early: top-place
	signoff run signoff/gpc_lane.toml --early $(LANE_RESULTS)/3_place.odb --out build/signoff/early_lane
	signoff run signoff/gpc_top.toml --early $(TOP_RESULTS)/3_place.odb --out build/signoff/early_top

floorplan: top-place
	openroad -python -exit scripts/check_floorplan.py --level lane --db $(LANE_RESULTS)/3_place.odb
	openroad -python -exit scripts/check_floorplan.py --level top --db $(TOP_RESULTS)/3_place.odb
	openroad -python -exit scripts/scan_enable_check.py --level lane --db $(LANE_RESULTS)/3_place.odb
	openroad -python -exit scripts/scan_enable_check.py --level top --db $(TOP_RESULTS)/3_place.odb
	openroad -python -exit scripts/rail_feed.py --db $(LANE_RESULTS)/3_place.odb
	openroad -python -exit scripts/rail_feed.py --db $(TOP_RESULTS)/3_place.odb

# Continuous integration: model, four-state check, testbench and mutants, the checks inside the design,
# the fetch hub and lane port register testbenches, lane flow through placement with its checks, the
# lane's views from that placement, top synthesis, and the early constraint checks of both levels
CI_LANE := $(LANE_WORK)/ci
ci: model xcheck mutants inside hub port
	signoff run signoff/gpc_lane.toml --only lock,design,bench --out build/signoff/bench_lane
	flow/lane/ci.sh
	LANE_WORK=$(CI_LANE) flow/lane/views.sh 3_place.odb
	mkdir -p $(LANE_WORK)/views
	cp $(CI_LANE)/views/gpc_lane.lef $(CI_LANE)/views/gpc_lane_*.lib $(LANE_WORK)/views/
	signoff run signoff/gpc_lane.toml --early $(CI_LANE)/results/ihp-sg13g2/gpc_lane/base/3_place.odb \
	  --out build/signoff/early_lane
	$(ORFS_TOP) synth
	signoff run signoff/gpc_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/early_top
	signoff run signoff/gpc_lane.toml --only lock,design,coverage --out build/signoff/coverage_lane
	signoff run signoff/gpc_top.toml --only lock,design,coverage --out build/signoff/coverage_top

# Lane to GDS and its views, then the top
lane-final:
	$(ORFS_LANE) finish

lane-views: lane-final
	flow/lane/views.sh 6_final.odb
	flow/lane/clock_report.sh 6_final.odb > $(LANE_WORK)/clock_report_final.txt

top-final: lane-views
	$(ORFS_TOP) finish

views: top-final handoff

# Hand-off views of both levels, with their manifest: GDS, LEF, Liberty and SPEF per corner, netlists with and
# without physical cells, and standalone constraints per mode
handoff: top-final
	flow/top/handoff.sh

# Full sign-off of both levels, lane first
signoff-lane: lane-views
	signoff run signoff/gpc_lane.toml -j $(SIGNOFF_JOBS) --out build/signoff/gpc_lane

signoff-top: top-final signoff-lane
	signoff run signoff/gpc_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/gpc_top

# The project's own checks beside sign-off: flat timing with clock insertion, skew and recovery and
# removal, TopMetal2 spacing, lane utilization and antennas on the GDS
project-checks: signoff-top
	scripts/project_checks.sh

signoff: signoff-top inside project-checks

# Layout pictures of the present build, titled with the run that made it: make pictures PICTURE_RUN=top-route-15.
# The lane picture takes LANE_PICTURE_RUN where the lane comes from another run.
PICTURE_DIR ?= runs
LANE_PICTURE_RUN ?= $(PICTURE_RUN)
PICTURES := openroad -threads 2 -python -exit scripts/layout_pictures.py
TOP_PLACE_DENSITY := $(shell sed -n 's/^export PLACE_DENSITY[ ?:]*= *//p' flow/top/config.mk)
pictures:
	$(if $(PICTURE_RUN),,$(error PICTURE_RUN is not set))
	$(PICTURES) units --db $(TOP_RESULTS)/6_final.odb --run $(PICTURE_RUN) --out $(PICTURE_DIR)/gpc_top_units.png
	$(PICTURES) congestion --db $(TOP_RESULTS)/5_1_grt.odb --run $(PICTURE_RUN) \
	  --out $(PICTURE_DIR)/gpc_top_congestion.png
	$(PICTURES) density --db $(TOP_RESULTS)/3_place.odb --run $(PICTURE_RUN) \
	  $(if $(TOP_PLACE_DENSITY),--target $(TOP_PLACE_DENSITY)) --out $(PICTURE_DIR)/gpc_top_density.png
	$(PICTURES) markers --db $(TOP_RESULTS)/6_final.odb --run $(PICTURE_RUN) --out $(PICTURE_DIR)/gpc_top_markers.png
	$(PICTURES) routes --db $(LANE_RESULTS)/6_final.odb --run $(LANE_PICTURE_RUN) \
	  --out $(PICTURE_DIR)/gpc_lane_routed.png

# Tables of the integration notes and the reset distribution report, from a finished sign-off run, named by
# DOC_RUN (top) and DOC_LANE_RUN (lane): make doc-tables DOC_RUN=top-route-17
DOC_LANE_RUN ?= $(DOC_RUN)
doc-tables:
	$(if $(DOC_RUN),,$(error DOC_RUN is not set))
	python3 scripts/pin_table.py --lef build/handoff/gpc_top/gpc_top.lef --run $(DOC_RUN) --out doc/pin_table.rst
	scripts/reset_report.sh --run $(DOC_RUN) --lane-run $(DOC_LANE_RUN) --tables doc/reset_tables.rst

# Load duty of every register bank on the workload, named by DUTY_RUN: make bank-duty DUTY_RUN=bank-duty-2
bank-duty:
	$(if $(DUTY_RUN),,$(error DUTY_RUN is not set))
	nice -n 10 scripts/bank_duty.sh --name $(DUTY_RUN) --out build/$(DUTY_RUN)
	cp build/$(DUTY_RUN)/bank_duty.rst runs/bank_duty.rst
	cp build/$(DUTY_RUN)/bank_duty.tsv runs/bank_duty.tsv

clean:
	rm -rf build/gpc_lane build/gpc_top build/signoff build/handoff build/handoff_work build/scripts build/inside
