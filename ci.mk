# what runs on every landing
.PHONY: ci ci-function ci-eco ci-views ci-early
ci: lane-ports lane-ports-case ci-function ci-eco ci-flow equivalence-lane ci-early
	$(MAKE) --no-print-directory check-floorplan-case CASE_DEF=$(call results,lane)/3_3_place_gp.def

ci-function:
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/paddlefish.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# release 1.2's patched bench on the patched RTL, applied to a copy
ci-eco: eco-sources
	$(SIGNOFF) run signoff/lane_ipv6.toml --only design,bench --out build/signoff/ci-eco

# the top's early run reads the placed partitions' views
ci-views: abstract-lane abstract-route

ci-early: ci-views synth-paddlefish
	$(SIGNOFF) run signoff/route.toml --early $(call results,route)/3_place.def
	$(SIGNOFF) run signoff/paddlefish.toml --early build/paddlefish/synth.v
