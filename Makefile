# build/ may be a link to a folder under /var/cache; stages are redone when the content of
# their inputs changes (scripts/stage.py)
PARTITION := mma_partition
TOP := tubeworm_mma
PLATFORM_DIR := build/platform/asap7
NUM_CORES ?= 4
PARTITION_WORK := build/partition
TOP_WORK ?= build/top
PARTITION_RESULTS := $(PARTITION_WORK)/results/asap7/$(PARTITION)/base
TOP_RESULTS = $(TOP_WORK)/results/asap7/$(TOP)/base
PARTITION_PLACE_VIEWS := $(PARTITION_WORK)/views/3_place
TOP_VIEW_DIR ?= $(PARTITION_RESULTS)
TOP_VIEWS = $(foreach view,.lef _slow.lib _fast.lib,$(TOP_VIEW_DIR)/$(PARTITION)$(view))
ORFS = $(MAKE) -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES)

.PHONY: all platform cases bench check clean \
	partition-synth partition-place partition-cts partition-route partition-eco partition-final \
	partition-place-views partition-views top-synth top-place top-cts top-route top-eco top-post-route \
	top-final top-views \
	check-floorplan early check-latency check-scan-shift check-reset check-withdrawn signoff handoff

all: bench

# platform copy without the withdrawn macro
platform:
	scripts/make_platform.sh $(PLATFORM_DIR)

# reference model and cases
cases:
	python3 model/make_cases.py

bench:
	signoff run signoff/$(PARTITION).toml --only lock,design,bench -j $(NUM_CORES) --out build/signoff/$(PARTITION).bench
	signoff run signoff/$(TOP).toml --only lock,design,bench -j $(NUM_CORES) --out build/signoff/$(TOP).bench

# partition
partition-synth: platform
	python3 scripts/stage.py $(PARTITION) synth --work $(PARTITION_WORK) --cores $(NUM_CORES)

partition-place: platform
	python3 scripts/stage.py $(PARTITION) place --work $(PARTITION_WORK) --cores $(NUM_CORES)

partition-cts: platform
	python3 scripts/stage.py $(PARTITION) cts --work $(PARTITION_WORK) --cores $(NUM_CORES)

partition-route: platform
	python3 scripts/stage.py $(PARTITION) route --work $(PARTITION_WORK) --cores $(NUM_CORES)

partition-eco: platform
	python3 scripts/stage.py $(PARTITION) eco --work $(PARTITION_WORK) --cores $(NUM_CORES)

# the GDS gets fixed dates, so that it repeats byte for byte from one database
partition-final: platform
	python3 scripts/stage.py $(PARTITION) finish --work $(PARTITION_WORK) --cores $(NUM_CORES)
	python3 scripts/gds_stable.py $(PARTITION_RESULTS)/6_final.gds

# Timing views and the abstract, one corner per openroad session: with several corners
# loaded, every view got the slow clock-to-output. The final views sit beside the GDS;
# views of the placed partition, which let the top start in CI, have a folder of their own.
define write_views
	rm -f $(2)/$(3)_slow.lib $(2)/$(3)_fast.lib $(2)/$(3)_typ.lib $(2)/$(3).lef
	for corner in slow fast typ; do \
	  $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(3)/config.mk WORK_HOME=$(abspath $(4)) $(5) \
	    ABSTRACT_SOURCE=$(1) CORNERS=$$corner VIEWS_DIR=$(abspath $(2)) RUN_LOG_NAME_STEM=views_$(1)_$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl run || exit 1; \
	done
	test -s $(2)/$(3)_slow.lib && test -s $(2)/$(3)_fast.lib && \
	  test -s $(2)/$(3)_typ.lib && test -s $(2)/$(3).lef
endef

partition-place-views: partition-place
	$(call write_views,3_place,$(PARTITION_PLACE_VIEWS),$(PARTITION),$(PARTITION_WORK))

partition-views: partition-final
	$(call write_views,6_final,$(PARTITION_RESULTS),$(PARTITION),$(PARTITION_WORK))

check-floorplan:
	openroad -python -exit scripts/check_floorplan.py --odb $(PARTITION_RESULTS)/3_place.odb \
	  --config flow/$(PARTITION)/config.mk
	tests/faults/check_floorplan.sh $(PARTITION_RESULTS)/3_place.odb

# top, on the partition's views: the final ones, or those of the placed partition in CI
TOP_STAGE = python3 scripts/stage.py $(TOP) $(1) --work $(TOP_WORK) --cores $(NUM_CORES) \
	--inputs $(TOP_VIEWS) --make PARTITION_VIEWS=$(abspath $(TOP_VIEW_DIR)) WORK_HOME=$(abspath $(TOP_WORK))

top-synth: platform
	$(call TOP_STAGE,synth)

top-place: platform
	$(call TOP_STAGE,place)

top-cts: platform
	$(call TOP_STAGE,cts)

top-route: platform
	$(call TOP_STAGE,route)

top-eco: platform
	$(call TOP_STAGE,eco)

top-post-route: platform
	$(call TOP_STAGE,post_route)

top-final: platform
	$(call TOP_STAGE,finish)
	python3 scripts/gds_stable.py $(TOP_RESULTS)/6_final.gds

# hand-off views of the top, on the final partition views
top-views: top-final
	$(call write_views,6_final,$(TOP_RESULTS),$(TOP),$(TOP_WORK),PARTITION_VIEWS=$(abspath $(TOP_VIEW_DIR)))

early:
	signoff run signoff/$(PARTITION).toml --early $(PARTITION_RESULTS)/3_place.odb -j $(NUM_CORES)
	signoff run signoff/$(TOP).toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(NUM_CORES)

# own checks: broadcast latency by a probe testbench, and no withdrawn macro anywhere
check-latency: platform
	scripts/check_broadcast_latency.sh
	tests/faults/broadcast_latency.sh

# scan shift simulation through the placed partition's chains
check-scan-shift:
	scripts/check_scan_shift.py --level partition --netlist $(PARTITION_RESULTS)/3_place.odb \
	  --work build/scan_shift/partition
	tests/faults/scan_shift.sh $(PARTITION_RESULTS)/3_place.odb

# four-state reset simulation in Icarus: no control output unknown after reset
check-reset: platform
	scripts/check_reset_x.sh
	tests/faults/reset_x.sh

check-withdrawn: platform
	scripts/check_withdrawn.py rtl $(PLATFORM_DIR) $(wildcard build/*/results)
	tests/faults/withdrawn.sh

# GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff, each read back
handoff: partition-views top-views
	scripts/handoff.sh

# every level to GDS, the sign-off runs and the own checks; hours, outside CI
signoff:
	scripts/signoff.sh

# everything CI runs
check:
	scripts/check.sh

clean:
	rm -rf build/partition build/top build/signoff build/platform build/check
