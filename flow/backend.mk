PYTHON_EXE ?= python3
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

.PHONY: stitch cts route eco antenna closure trim finish gds backend-checks scan-shift clock-slew reset-xcheck

stitch: build/stitch/$(TOP).odb
cts: build/cts/$(TOP).odb
route: build/route/$(TOP).odb
eco: build/eco/$(TOP).odb
antenna: build/antenna/$(TOP).odb
closure: build/closure/$(TOP).odb
trim: build/trim/$(TOP).odb
finish: build/final/$(TOP).odb
gds: build/final/$(TOP).gds

$(STAMPS)/stitch: build/place/$(TOP).odb FORCE
	@scripts/stamp $@ flow/stitch.tcl $(SETUP) build/place/$(TOP).odb
$(STAMPS)/cts: build/stitch/$(TOP).odb FORCE
	@scripts/stamp $@ flow/cts.tcl flow/corners.tcl $(SETUP) build/stitch/$(TOP).odb
$(STAMPS)/route: build/cts/$(TOP).odb FORCE
	@scripts/stamp $@ flow/route.tcl flow/route_session.tcl flow/corners.tcl $(SETUP) build/cts/$(TOP).odb
$(STAMPS)/eco: build/route/$(TOP).odb FORCE
	@scripts/stamp $@ flow/eco.tcl flow/route_session.tcl flow/corners.tcl flow/post_route.tcl flow/macro_guides.tcl $(SETUP) build/route/$(TOP).odb
$(STAMPS)/antenna: build/eco/$(TOP).odb FORCE
	@scripts/stamp $@ flow/antenna.tcl flow/route_session.tcl flow/macro_guides.tcl flow/corners.tcl flow/post_route.tcl $(SETUP) build/eco/$(TOP).odb build/eco/$(TOP).slow.spef build/eco/$(TOP).fast.spef
$(STAMPS)/closure: build/antenna/$(TOP).odb FORCE
	@scripts/stamp $@ flow/closure.tcl flow/route_session.tcl flow/macro_guides.tcl flow/corners.tcl flow/post_route.tcl $(SETUP) build/antenna/$(TOP).odb
# the last round of the closure stage (flow/closure.tcl); its stamp holds the number alone
CLOSURE_ROUNDS ?= 7
export CLOSURE_ROUNDS
$(STAMPS)/closure-rounds: FORCE
	@mkdir -p $(STAMPS); [ -f $@ ] && [ "$$(cat $@)" = "$(CLOSURE_ROUNDS)" ] || echo "$(CLOSURE_ROUNDS)" > $@
build/closure/$(TOP).odb: $(STAMPS)/closure-rounds
$(STAMPS)/trim: build/closure/$(TOP).odb FORCE
	@scripts/stamp $@ flow/trim.tcl flow/route_session.tcl flow/macro_guides.tcl flow/corners.tcl flow/post_route.tcl $(SETUP) build/closure/$(TOP).odb build/closure/$(TOP).slow.spef build/closure/$(TOP).fast.spef
$(STAMPS)/finish: build/trim/$(TOP).odb FORCE
	@scripts/stamp $@ flow/finish.tcl $(SETUP) build/trim/$(TOP).odb
$(STAMPS)/gds: build/final/$(TOP).def build/kit/.done FORCE
	@scripts/stamp $@ flow/gds.py build/final/$(TOP).def

# stitch, cts, route, eco, antenna, closure and trim are built by the stage rule of the Makefile; the last stage writes the hand-off views
build/final/$(TOP).odb build/final/$(TOP).def build/final/$(TOP).v &: $(STAMPS)/finish
	mkdir -p build/final
	$(OPENROAD) flow/finish.tcl > build/final/finish.log 2>&1 || (grep -E 'ERROR|Error' build/final/finish.log | tail -5; exit 1)

build/final/$(TOP).gds: $(STAMPS)/gds
	$(PYTHON_EXE) flow/gds.py build/final/$(TOP).def $@ > build/final/gds.log 2>&1 || (tail -5 build/final/gds.log; exit 1)
	CHECK_PATHS=$@ $(OPENROAD) scripts/check_withdrawn.tcl

# own checks on the built views
CHECKS := build/checks

backend-checks: scan-shift clock-slew reset-xcheck

scan-shift: build/final/$(TOP).v
	scripts/scan_shift build/final/$(TOP).v $(CHECKS)/scan_shift

reset-xcheck: build/synth/$(TOP).v
	scripts/reset_xcheck build/synth/$(TOP).v

# one session for each corner and mode, since a session with several corners mixes their clock arrivals; the
# shift session of a corner reads the parasitics that its functional session found or extracted
clock-slew: build/final/$(TOP).odb
	@mkdir -p $(CHECKS); failed=0; for mode in func shift; do for corner in $(CORNERS); do \
	    log=$(CHECKS)/clock_slew_$${mode}_$$corner.log; \
	    CHECK_WORK=$(CHECKS)/clock_slew MODE=$$mode CORNER=$$corner $(OPENROAD) scripts/clock_slew.tcl > $$log 2>&1 \
	        || failed=1; \
	    grep -E '^(func|shift|over|Error)' $$log; \
	done; done; exit $$failed
