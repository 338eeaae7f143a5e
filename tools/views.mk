# the timing view of each corner, and with the slow one the abstract, from the final database in a router session a corner
views_model_spef = $(if $(filter TT,$(2)),$(call views_spef_source,$(1),TT),$(views_dir)/$(1)/$(1)_$(2).spef)

define views_model
$(views_dir)/$(1)/$(1)_$(2).lib $(if $(filter SS,$(2)),$(views_dir)/$(1)/$(1).lef) &: $(views_dev)/$(1)/$(1)_model.sdc \
	  $(views_results_$(1))/6_final.odb $(call views_model_spef,$(1),$(2)) $(call views_libs,$(1),$(2)) scripts/views/write_model.tcl
	@echo "timing model of $(1) at $(2)$(if $(filter SS,$(2)), and abstract), log $(views_dev)/$(1)/model_$(2).log"
	@LIBS="$(call views_libs,$(1),$(2))" LAYOUT=$(views_results_$(1))/6_final.odb SDC=$(views_dev)/$(1)/$(1)_model.sdc \
	  SPEF=$(call views_model_spef,$(1),$(2)) LIBRARY_NAME=$(1)_$(2) LIB=$(views_dir)/$(1)/$(1)_$(2).lib \
	  $(if $(filter SS,$(2)),LEF=$(views_dir)/$(1)/$(1).lef) \
	  $(LAYPNR) -threads $(views_threads) -exit -no_init scripts/views/write_model.tcl > $(views_dev)/$(1)/model_$(2).log 2>&1 \
	  || { grep -E '^\[ERROR' $(views_dev)/$(1)/model_$(2).log || tail -5 $(views_dev)/$(1)/model_$(2).log; exit 1; }
	grep -E '^Found' $(views_dev)/$(1)/model_$(2).log
endef
$(foreach level,$(LEVELS),$(foreach corner,$(views_corners),$(eval $(call views_model,$(level),$(corner)))))
