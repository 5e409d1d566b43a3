FLOW_HOME ?= /opt/orfs/flow
# Thread counts are fixed, since the detailed router's result depends on
# its count. The router's memory (about 67 GB) does not grow with its
# threads, so it gets more of them than the other stages. The timing ECO's
# route of every net runs alone on the machine and gets nearly all cores.
NUM_CORES   ?= 8
ROUTE_CORES ?= 12
ECO_CORES   ?= 14

# VARIANT names the flow variant of a build, so that a new build can run
# beside the last one
VARIANT  ?= base
WORK_HOME = $(CURDIR)/build/flow
RESULTS   = $(WORK_HOME)/results/asap7/ncs/$(VARIANT)
LOGS      = $(WORK_HOME)/logs/asap7/ncs/$(VARIANT)

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 is left out because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'

# The sources that the stock flow dates: the RTL, which it reads at
# synthesis, and the flow SDC, from which it writes the clock period.
# They also count by content, from the first result, below.
comma := ,
empty :=
space := $(empty) $(empty)
RTL_SOURCES  = $(sort $(wildcard rtl/*.v))
RTL_LIST     = $(subst $(space),$(comma),$(RTL_SOURCES))
DATED_SOURCES = $(RTL_SOURCES) flow/flow.sdc
STAMPED = $(foreach d,results logs reports objects,$(WORK_HOME)/$(d)/asap7/ncs)

# hook inputs that the stock flow does not track, by the first result that
# reads them. A change to flow/config.mk is not tracked: remove the first
# result whose stage reads the changed setting. The stock flow copies the
# flow SDC at synthesis and writes 1_synth.sdc from it, and every later
# stage reads that copy, so the functional SDC, which the copy sources,
# counts from 1_synth.odb.
STAGE_INPUTS = \
	$(RESULTS)/clock_period.txt:flow/flow.sdc \
	$(RESULTS)/1_1_yosys_canonicalize.rtlil:$(RTL_LIST),flow/synth_canonicalize.tcl,flow/flow.sdc \
	$(RESULTS)/1_synth.odb:constraints/func.sdc \
	$(RESULTS)/2_1_floorplan.odb:flow/post_floorplan.tcl,flow/scan_swap.tcl,flow/slvt_limit.tcl \
	$(RESULTS)/2_2_floorplan_macro.odb:flow/macro_orientation.tcl \
	$(RESULTS)/4_1_cts.odb:constraints/func.sdc,flow/pre_cts.tcl,flow/post_cts.tcl,flow/scan_stitch.tcl,flow/macro_clock_detach.tcl,flow/macro_clock_attach.tcl,flow/clock_balance.tcl,flow/clock_tree.tcl,flow/port_clock.tcl,flow/slvt_limit.tcl \
	$(RESULTS)/5_1_grt.odb:flow/post_grt.tcl,flow/slvt_limit.tcl \
	$(LOGS)/6_report.log:flow/final_rc.tcl \
	$(ECO_RESULTS)/6_final.odb:flow/eco.tcl,flow/clock_tree.tcl,flow/slvt_limit.tcl,flow/flow.sdc,constraints/func.sdc \
	$(VT_RESULTS)/6_final.odb:flow/eco_vt.tcl,flow/slvt_limit.tcl,constraints/func.sdc \
	$(WIRE_RESULTS)/6_final.odb:flow/eco_wire.tcl,constraints/func.sdc

.PHONY: synth floorplan place place_gp cts grt route finish eco eco_vt eco_wire views floorplan_rules stale clean picture test report rebank_slack skew_tolerance own_checks signoff

synth floorplan place cts finish: stale
	$(ORFS) $@

route: stale
	$(ORFS) NUM_CORES=$(ROUTE_CORES) route

place_gp: stale
	$(ORFS) 3_3_place_gp

grt: stale
	$(ORFS) grt

# Timing ECO on the routed base database, written as the variant eco, whose
# 6_final is the database that sign-off reads. Both corners read the base's
# extraction, since ASAP7 has one set of rules. NCS_ECO_STOP=grt ends it
# after the incremental global route. The ECO is run again only when the
# base's final database is newer or the ECO's own inputs changed.
# ECO_VARIANT lets a trial ECO run beside the signed-off one.
ECO_VARIANT   ?= eco
ECO_RESULTS    = $(WORK_HOME)/results/asap7/ncs/$(ECO_VARIANT)
ECO_SPEF_SLOW ?= $(RESULTS)/6_final.spef
ECO_SPEF_FAST ?= $(RESULTS)/6_final.spef
eco: stale
ifeq ($(NCS_ECO_STOP),)
	$(MAKE) $(ECO_RESULTS)/6_final.odb
else
	NCS_ECO_BASE=$(RESULTS) NCS_ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) NCS_ECO_SPEF_FAST=$(ECO_SPEF_FAST) NCS_ECO_STOP=$(NCS_ECO_STOP) \
		$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco
endif

$(ECO_RESULTS)/6_final.odb: $(RESULTS)/6_final.odb
	NCS_ECO_BASE=$(RESULTS) NCS_ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) NCS_ECO_SPEF_FAST=$(ECO_SPEF_FAST) \
		$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# Threshold ECO on the timing ECO's routed database, written as the
# variant vt. Cells only
# change to their threshold twins, which share the layout, so no wire moves
# and the routed extraction stays exact. It times the typical corner too.
VT_VARIANT ?= vt
VT_RESULTS  = $(WORK_HOME)/results/asap7/ncs/$(VT_VARIANT)
eco_vt: stale
	$(MAKE) $(VT_RESULTS)/6_final.odb

$(VT_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.odb
	NCS_VT_BASE=$(ECO_RESULTS) $(ORFS) FLOW_VARIANT=$(VT_VARIANT) CORNERS='slow typ fast' run \
		RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_eco_vt
	cp $(ECO_RESULTS)/6_final.sdc $(VT_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(VT_VARIANT) do-6_report do-gds
	cp $(VT_RESULTS)/6_1_fill.sdc $(VT_RESULTS)/6_final.sdc

# Buffers for what no threshold swap mends (a data net over the slew limit,
# a register far from its clock driver), with an incremental route of the
# changed nets only, on the threshold ECO's database, as the variant wire,
# whose 6_final is the database that sign-off reads.
WIRE_VARIANT ?= wire
WIRE_RESULTS  = $(WORK_HOME)/results/asap7/ncs/$(WIRE_VARIANT)
eco_wire: stale
	$(MAKE) $(WIRE_RESULTS)/6_final.odb

# The router stops on a pin without an access point (DRT-1231). The
# session then lists the pin's net and marks a retry, and the next attempt
# starts anew with that net's wire taken out too. Nets listed before the
# threshold ECO's database was written are dropped.
WIRE_ACCESS = $(WIRE_RESULTS)/6_eco_wire_access.txt
$(WIRE_RESULTS)/6_final.odb: $(VT_RESULTS)/6_final.odb
	[ $(WIRE_ACCESS) -nt $(VT_RESULTS)/6_final.odb ] || rm -f $(WIRE_ACCESS)
	for attempt in 1 2 3 4 5 6; do \
		rm -f $(WIRE_RESULTS)/6_eco_wire_retry; \
		NCS_WIRE_BASE=$(VT_RESULTS) NCS_WIRE_DRC=$(WORK_HOME)/reports/asap7/ncs/$(ECO_VARIANT)/6_eco_route_drc.rpt \
			$(ORFS) FLOW_VARIANT=$(WIRE_VARIANT) NUM_CORES=$(ROUTE_CORES) CORNERS='slow typ fast' run \
			RUN_SCRIPT=$(CURDIR)/flow/eco_wire.tcl RUN_LOG_NAME_STEM=6_eco_wire && break; \
		[ -e $(WIRE_RESULTS)/6_eco_wire_retry ] && [ $$attempt -lt 6 ] || exit 1; \
		cp $(WORK_HOME)/logs/asap7/ncs/$(WIRE_VARIANT)/6_eco_wire.log $(WORK_HOME)/logs/asap7/ncs/$(WIRE_VARIANT)/6_eco_wire_attempt$$attempt.log; \
	done
	cp $(VT_RESULTS)/6_final.sdc $(WIRE_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(WIRE_VARIANT) do-6_report do-gds
	cp $(WIRE_RESULTS)/6_1_fill.sdc $(WIRE_RESULTS)/6_final.sdc

# hand-off views of the final database, or of VIEWS_VARIANT's, in
# build/views: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, and
# the SDC of each mode at each corner. Each Liberty view is written in a
# session of its own, because with both corners loaded the fast view takes
# the slow corner's clock-to-output.
VIEWS         = $(CURDIR)/build/views
VIEWS_VARIANT ?= $(WIRE_VARIANT)
VIEWS_RESULTS  = $(WORK_HOME)/results/asap7/ncs/$(VIEWS_VARIANT)
views:
	mkdir -p $(VIEWS)
	for corner in slow fast; do \
		$(ORFS) FLOW_VARIANT=$(VIEWS_VARIANT) CORNERS=$$corner NCS_VIEWS=$(VIEWS) run \
			RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/ncs.gds
	for mode in func shift; do \
		for corner in slow fast; do \
			$(ORFS) FLOW_VARIANT=$(VIEWS_VARIANT) CORNERS=$$corner NCS_MODE=$$mode NCS_VIEWS=$(VIEWS) run \
				RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_$${mode}_$$corner || exit 1; \
		done; \
	done
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS)/ncs.v
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS)/ncs.spef

# A result whose hook inputs changed in content since it was built is
# removed, so the stock flow rebuilds it and every later stage. The inputs'
# digest is kept beside the result. A new checkout dates every source anew;
# the stock flow would then rebuild from synthesis, so when a result is
# older than the dated sources, all results, whose inputs' content has just
# been checked, are dated after them, each kept in its order.
stale:
	@for entry in $(STAGE_INPUTS); do \
		result=$${entry%%:*}; \
		digest=$$(cat $$(echo $${entry#*:} | tr , ' ') | sha256sum | cut -c1-16); \
		if [ -e $$result ] && [ "$$(cat $$result.inputs 2>/dev/null)" != "$$digest" ]; then \
			echo "hook inputs changed, rebuilding from $$(basename $$result)"; \
			rm -f $$result; \
		fi; \
		mkdir -p $$(dirname $$result); \
		[ -e $$result ] || echo $$digest > $$result.inputs; \
	done
	@newest=$$(stat -c %Y $(DATED_SOURCES) | sort -n | tail -1); \
	oldest=$$(find $(STAMPED) -type f -printf '%T@\n' 2>/dev/null | sort -n | head -1 | cut -d. -f1); \
	if [ -n "$$oldest" ] && [ $$oldest -le $$newest ]; then \
		echo "sources dated after results of the same content: results dated anew, in their own order"; \
		find $(STAMPED) -type f -printf '%T@ %p\n' 2>/dev/null | sort -n | awk -v t=$$newest \
			'$$1 != last { n++; last = $$1 } { printf "%d.%03d %s\n", t + 1 + int(n / 1000), n % 1000, $$2 }' | \
		while read -r stamp file; do touch -m -d @$$stamp "$$file"; done; \
	fi

floorplan_rules:
	NCS_DB=$(RESULTS)/3_3_place_gp.odb openroad -no_init -no_splash -exit scripts/floorplan_rules.tcl

clean:
	rm -rf $(WORK_HOME)/results/asap7/ncs $(WORK_HOME)/logs/asap7/ncs \
		$(WORK_HOME)/objects/asap7/ncs $(WORK_HOME)/reports/asap7/ncs

# layout pictures of the placed and the final database (need xvfb-run)
picture:
	NCS_DB=$(RESULTS)/3_place.odb NCS_PNG=runs/placement.png xvfb-run -a openroad -no_splash -exit scripts/layout_picture.tcl
	NCS_DB=$(WIRE_RESULTS)/6_final.odb NCS_PNG=runs/layout.png NCS_VIEW=routed xvfb-run -a openroad -no_splash -exit scripts/layout_picture.tcl

# the project's test command
test:
	bash scripts/test.sh

# timing and size of a stage's database, e.g. make report STAGE=4_1_cts
STAGE ?= 3_place
report:
	NCS_STAGE=$(STAGE) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/stage_report.tcl NCS_STAGE=$(STAGE) RUN_LOG_NAME_STEM=report_$(STAGE)

# read path slack of each rebanked macro at SS, final database and SPEF by default
REBANK_STAGE   ?= 6_final
REBANK_RESULTS ?= $(WIRE_RESULTS)
rebank_slack:
	NCS_DB=$(REBANK_RESULTS)/$(REBANK_STAGE).odb NCS_SPEF=$(wildcard $(REBANK_RESULTS)/$(REBANK_STAGE).spef) \
		openroad -no_init -no_splash -exit scripts/rebank_slack.tcl

# skew between the clk and axil_clk pins that the block tolerates, from the
# inter-clock slack of the final database at SS and FF
skew_tolerance:
	for corner in SS FF; do \
		NCS_DB=$(WIRE_RESULTS)/6_final.odb NCS_SPEF=$(WIRE_RESULTS)/6_final.spef NCS_CORNER=$$corner \
			openroad -no_init -no_splash -exit scripts/clock_skew_tolerance.tcl || exit 1; \
	done

# the project's own checks, on the final database unless STAGE is given
own_checks:
	NCS_RESULTS=$(if $(filter-out 3_place,$(STAGE)),$(RESULTS),$(WIRE_RESULTS)) \
		bash scripts/own_checks.sh $(if $(filter-out 3_place,$(STAGE)),$(STAGE),6_final)

# the whole sign-off: the level to GDS and its ECOs, then the signoff
# command in both modes at all corners, the hand-off views and the
# project's own checks side by side, since each only reads the final
# database. A stage that is already built from the same inputs is kept, so
# a clean checkout runs every stage (about 12 hours on 15 cores) and a
# stopped run goes on from its last finished stage.
signoff:
	$(MAKE) grt
	$(MAKE) route
	@# The stock finish stage merges the GDS again on every call (its
	@# KLayout check is a phony prerequisite); its layout is last, so a
	@# layout newer than the final database means the stage is done.
	[ $(RESULTS)/6_final.gds -nt $(RESULTS)/6_final.odb ] || $(MAKE) finish
	$(MAKE) eco
	$(MAKE) eco_vt
	$(MAKE) eco_wire
	mkdir -p build/logs
	$(MAKE) views > build/logs/views.log 2>&1 & views=$$!; \
	NCS_RESULTS=$(WIRE_RESULTS) bash scripts/own_checks.sh 6_final > build/logs/own_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/ncs.toml -j $(NUM_CORES) --record; \
	status=$$?; \
	wait $$views || { echo "views failed, see build/logs/views.log"; status=1; }; \
	wait $$checks || status=1; \
	cat build/logs/own_checks.log; \
	exit $$status
