include tools/flow.mk

LEVELS = lane route paddlefish
OPENROAD ?= openroad
SIGNOFF ?= signoff

platform_lef = $(FLOW_HOME)/platforms/asap7/lef
macro_lefs = $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_64x28,$(platform_lef)/$(macro).lef) \
	$(if $(filter paddlefish,$(1)),build/lane/views/lane.lef build/route/views/route.lef)
picture_width_lane = 400
picture_width_route = 500
picture_width_paddlefish = 1600
max_layer = $(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/$(1)/config.mk)

# a small picture of the placed layout, drawn at 2.5 times its width so that every cell shows, then reduced to 16 colours
.PHONY: picture-lane picture-route picture-paddlefish
picture-lane picture-route picture-paddlefish: picture-%: place-%
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(call macro_lefs,$*)" DEF=$(call results,$*)/3_place.def \
	  PNG=$(realpath build)/$*/picture_full.png PICTURE_WIDTH=$$(($(picture_width_$*) * 5 / 2)) \
	  $(OPENROAD) -gui -exit -no_splash scripts/picture.tcl > build/$*/picture.log 2>&1
	magick build/$*/picture_full.png -resize $(picture_width_$*)x -colors 16 PNG8:build/$*/$*.png
	test $$(stat -c %s build/$*/$*.png) -lt 300000
	ls -l build/$*/$*.png

# the placed layouts and the flow's settings against the floorplan and scan targets
check_floorplan = MACRO_LEFS="$(call macro_lefs,$(1))" DEF=$(2) MAX_ROUTING_LAYER=$(call max_layer,$(1)) \
	$(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|check-floorplan)'

.PHONY: check-floorplan
check-floorplan:
	status=0; for level in $(LEVELS); do \
	  def=build/$$level/results/asap7/$$level/base/3_place.def; \
	  if [ ! -f $$def ]; then echo "FAIL $$level: no placed layout, run make place-$$level"; status=1; continue; fi; \
	  $(MAKE) --no-print-directory check-floorplan-one LEVEL=$$level DEF=$$def | tee build/$$level/check_floorplan.txt; \
	  grep -q "check-floorplan $$level: PASS" build/$$level/check_floorplan.txt || status=1; \
	done; \
	$(MAKE) --no-print-directory check-floorplan-case || status=1; \
	exit $$status

.PHONY: check-floorplan-one
check-floorplan-one:
	$(call check_floorplan,$(LEVEL),$(DEF))

# the check must fail on a lane with one session way turned to face the die edge and an ingress pin moved south
.PHONY: check-floorplan-case
check-floorplan-case:
	mkdir -p build/lane/cases
	MACRO_LEFS="$(call macro_lefs,lane)" DEF=$(or $(CASE_DEF),$(call results,lane)/3_place.def) OUT=build/lane/cases/flipped_way.def \
	  $(OPENROAD) -exit -no_splash tests/cases/flipped_way.tcl > build/lane/cases/flipped_way.log 2>&1
	$(call check_floorplan,lane,build/lane/cases/flipped_way.def) > build/lane/cases/flipped_way.txt; \
	  cat build/lane/cases/flipped_way.txt; \
	  grep -q '^FAIL macro-orientation' build/lane/cases/flipped_way.txt && \
	  grep -q '^FAIL pin-sides' build/lane/cases/flipped_way.txt && \
	  grep -q 'check-floorplan lane: FAIL' build/lane/cases/flipped_way.txt && \
	  echo "check-floorplan-case: the bad floorplan was refused"

# CI: the lane through global placement, with its constraints and taps judged early and the floorplan checked
.PHONY: ci-flow
ci-flow: global-place-lane
	$(SIGNOFF) run signoff/lane.toml --early $(call results,lane)/3_3_place_gp.def
	$(call check_floorplan,lane,$(call results,lane)/3_3_place_gp.def) | tee build/lane/ci_check_floorplan.txt
	grep -q 'check-floorplan lane: PASS' build/lane/ci_check_floorplan.txt
include ci.mk
