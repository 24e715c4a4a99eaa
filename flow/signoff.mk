VIEWS := build/views
MODES := func shift

.PHONY: views views-check signoff final-checks check-targets final-reset-xcheck final-withdrawn

views: $(VIEWS)/.done

$(STAMPS)/views: build/final/$(TOP).odb build/final/$(TOP).gds FORCE
	@scripts/stamp $@ flow/views.tcl flow/views_corner.tcl flow/post_route.tcl signoff/func_scan.sdc $(SETUP) build/final/$(TOP).odb build/final/$(TOP).gds

# one session for each corner and mode, since with several corners loaded every timing model gets the slow
# corner's clock-to-output; the functional session of a corner extracts its SPEF for the shift session
$(VIEWS)/.done: $(STAMPS)/views build/kit/.done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs
	cp build/final/$(TOP).gds $(VIEWS)/$(TOP).gds
	$(OPENROAD) flow/views.tcl > $(VIEWS)/logs/views.log 2>&1 || (grep -E 'ERROR|Error' $(VIEWS)/logs/views.log | tail -5; exit 1)
	for mode in $(MODES); do for corner in $(CORNERS); do \
	    log=$(VIEWS)/logs/views_$${mode}_$$corner.log; \
	    CORNER=$$corner MODE=$$mode $(OPENROAD) flow/views_corner.tcl > $$log 2>&1 \
	        || { grep -E 'ERROR|Error' $$log | tail -5; exit 1; }; \
	    grep -E '^worst slack' $$log | sed "s/^/$$mode $$corner: /"; \
	done; done
	CHECK_PATHS="$$(echo $(VIEWS)/$(TOP)*)" $(OPENROAD) scripts/check_withdrawn.tcl
	touch $@

# the views of each corner in a wrapper: the LEF's pins against the Liberty, every port constrained, and
# the port slack against the block's own
views-check: $(VIEWS)/.done
	for corner in $(CORNERS); do \
	    log=$(VIEWS)/logs/views_check_$$corner.log; \
	    CORNER=$$corner $(OPENROAD) scripts/views_check.tcl > $$log 2>&1; status=$$?; \
	    tail -14 $$log; [ $$status = 0 ] || exit 1; \
	done

# the flow from a clean checkout to GDS and views, then the sign-off command and the own checks on the final
# layout; every check runs even when an earlier one fails
signoff:
	$(MAKE) place
	$(MAKE) gds
	$(MAKE) views
	status=0; \
	signoff run signoff/$(TOP).toml --out build/signoff/full || status=1; \
	$(MAKE) -k final-checks || status=1; \
	exit $$status

final-checks: check scan-shift clock-slew final-reset-xcheck final-withdrawn check-targets views-check

final-reset-xcheck: build/final/$(TOP).v
	scripts/reset_xcheck build/final/$(TOP).v

final-withdrawn: build/final/$(TOP).gds $(VIEWS)/.done
	CHECK_PATHS="build/kit build/synth/$(TOP).v build/final/$(TOP).v build/final/$(TOP).odb build/final/$(TOP).gds \
	    $$(echo $(VIEWS)/$(TOP)*)" $(OPENROAD) scripts/check_withdrawn.tcl

check-targets: build/final/$(TOP).odb
	$(OPENROAD) scripts/check_targets.tcl
