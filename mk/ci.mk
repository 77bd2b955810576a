ci_dir = $(BUILD)/ci

# mutants are drawn once the benches pass, so they can be switched off while a bench is being written.
# Coverage is judged from RTL freeze on.
CI_MUTANTS ?= 1
CI_SIGNOFF_CORES ?= 5
CI_JOBS ?= 4

comma := ,
ci_function := lock,design,bench,coverage$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)

ci_levels := grade spare
ci_steps := lock rtl-copies quadrant-function lamprey-function quadrant-flow quadrant-equivalence \
  quadrant-early quadrant-floorplan lamprey-synthesis lamprey-early eco-function compact-function reopen-function \
  $(foreach level,$(ci_levels),$(addprefix $(level)-,quadrant-function lamprey-function quadrant-flow \
    quadrant-equivalence quadrant-early quadrant-floorplan lamprey-synthesis lamprey-early))

# $(call ci_step,NAME,STEPS THAT MUST HAVE PASSED,COMMAND)
define ci_step
@start=$$(date +%s); missing=; \
for step in $(2); do grep -qx pass $(ci_dir)/$$step.result || missing="$$missing $$step"; done; \
if [ -n "$$missing" ]; then \
  echo "not run, since these failed:$$missing" > $(ci_dir)/$(1).log; false; \
else \
  ( $(3) ) > $(ci_dir)/$(1).log 2>&1; \
fi; \
status=$$?; seconds=$$(($$(date +%s) - start)); \
if [ $$status -eq 0 ]; then \
  echo pass > $@; echo "PASS $(1) ($$seconds s)"; \
else \
  echo fail > $@; echo "FAIL $(1) ($$seconds s)"; tail -n 15 $(ci_dir)/$(1).log | sed 's/^/  /'; \
fi
endef

.PHONY: ci ci-steps
ci:
	@rm -rf $(ci_dir)
	@mkdir -p $(ci_dir)
	@$(MAKE) --no-print-directory -j $(CI_JOBS) ci-steps
	@passed=0; failed=0; \
	for step in $(ci_steps); do \
	  if grep -qx pass $(ci_dir)/$$step.result; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(ci_dir)/summary; \
	[ $$failed -eq 0 ]

ci-steps: $(foreach step,$(ci_steps),$(ci_dir)/$(step).result)

$(ci_dir)/lock.result:
	$(call ci_step,lock,,signoff lock)

$(ci_dir)/quadrant-function.result:
	$(call ci_step,quadrant-function,,signoff run signoff/quadrant.toml -D build=$(BUILD) --only $(ci_function) \
	  -j $(CI_SIGNOFF_CORES) --out $(ci_dir)/signoff/quadrant)

$(ci_dir)/lamprey-function.result:
	$(call ci_step,lamprey-function,,signoff run signoff/lamprey.toml -D build=$(BUILD) --only $(ci_function) \
	  -j $(CI_SIGNOFF_CORES) --out $(ci_dir)/signoff/lamprey)

$(ci_dir)/quadrant-flow.result:
	$(call ci_step,quadrant-flow,,$(MAKE) --no-print-directory $(BUILD)/quadrant/reports/check.txt)

$(ci_dir)/quadrant-equivalence.result: $(ci_dir)/quadrant-flow.result
	$(call ci_step,quadrant-equivalence,quadrant-flow,$(MAKE) --no-print-directory equivalence-quadrant)

$(ci_dir)/quadrant-early.result: $(ci_dir)/quadrant-flow.result
	$(call ci_step,quadrant-early,quadrant-flow,signoff run signoff/quadrant.toml -D build=$(BUILD) \
	  --early $(BUILD)/quadrant/placed.def -j $(CI_SIGNOFF_CORES) --out $(ci_dir)/signoff/quadrant.early)

$(ci_dir)/quadrant-floorplan.result: $(ci_dir)/quadrant-flow.result
	$(call ci_step,quadrant-floorplan,quadrant-flow,$(MAKE) --no-print-directory $(BUILD)/quadrant/reports/floorplan_check.txt)

# the top is synthesized against the placed quadrant's views, so its early run also judges the paths through it
$(ci_dir)/lamprey-synthesis.result: $(ci_dir)/quadrant-flow.result
	$(call ci_step,lamprey-synthesis,quadrant-flow,$(MAKE) --no-print-directory synth-lamprey)

$(ci_dir)/lamprey-early.result: $(ci_dir)/lamprey-synthesis.result
	$(call ci_step,lamprey-early,lamprey-synthesis,signoff run signoff/lamprey.toml -D build=$(BUILD) \
	  --early $(BUILD)/lamprey/synth/netlist.v -j $(CI_SIGNOFF_CORES) --out $(ci_dir)/signoff/lamprey.early)

# the releases' rtl copies are made once, before the steps that read them run side by side
$(ci_dir)/rtl-copies.result:
	$(call ci_step,rtl-copies,,$(MAKE) --no-print-directory eco-rtl compact-rtl grade-rtl spare-rtl reopen-rtl)

# release 1.1: the drop count clear, whose patched rtl and bench are copies that make writes
$(ci_dir)/eco-function.result: $(ci_dir)/rtl-copies.result
	$(call ci_step,eco-function,rtl-copies,signoff run signoff/lamprey_drop_clear.toml -D build=$(BUILD) --only $(ci_function) \
	  -j $(CI_SIGNOFF_CORES) --out $(ci_dir)/signoff/lamprey_drop_clear)

# release 1.2: the compact derivative, whose rtl copy holds release 1.1's patches and the window buffer's halves
$(ci_dir)/compact-function.result: $(ci_dir)/rtl-copies.result
	$(call ci_step,compact-function,rtl-copies,signoff run signoff/lamprey_compact.toml -D build=$(BUILD) --only $(ci_function) \
	  -j $(CI_SIGNOFF_CORES) --out $(ci_dir)/signoff/lamprey_compact)

# release 1.5: the lane writers' reopening, a metal-only change of the spare top, whose rtl copy takes one patch
# more. Its mutants are nearly the spare top's, so they are left to the whole run here. The reopening bench runs
# on release 1.5's rtl, where it must pass, and on release 1.4's, where words after the clear must be lost at
# 6 ns and none at 4 ns, since release 1.4 fails there only on release 1.5's timing of the first word taken.
ci_reopen_function := lock,design,bench,coverage

$(ci_dir)/reopen-function.result: $(ci_dir)/rtl-copies.result
	$(call ci_step,reopen-function,rtl-copies,signoff run signoff/$(REOPEN_TOP).toml -D build=$(BUILD) \
	  --only $(ci_reopen_function) -j $(CI_SIGNOFF_CORES) --out $(ci_dir)/signoff/$(REOPEN_TOP) \
	  && $(MAKE) --no-print-directory defects-bench reopen-bench DEFECTS_DESIGN=designs/$(REOPEN_TOP).json \
	    CHECKS=$(ci_dir)/reopen \
	  && { $(MAKE) --no-print-directory reopen-bench REOPEN_BENCH_DESIGN=designs/$(SPARE_TOP).json \
	    CHECKS=$(ci_dir)/reopen_1_4 > $(ci_dir)/reopen_1_4.log 2>&1; cat $(ci_dir)/reopen_1_4.log; \
	    grep -q '^FAIL reopen pulse+sensor_ns=6.0' $(ci_dir)/reopen_1_4.log \
	    && grep -q 'words sent after the SRAM clear not taken' $(ci_dir)/reopen_1_4/reopen_bench/pulse_sensor_ns_6.0.log \
	    && ! grep -q 'not taken' $(ci_dir)/reopen_1_4/reopen_bench/pulse_sensor_ns_4.0.log \
	    && grep -q '^SUMMARY pulse: 384 core resets' $(ci_dir)/reopen_1_4/reopen_bench/pulse_sensor_ns_4.0.log; })

# releases 1.3 and 1.4: the 1.1 GHz grade and its spare levels, each from its own rtl copy, whose benches run
# at the grade's period, with the flow through global placement of the partition, its equivalence and the
# early runs as for release 1.0's levels
ci_partition_grade := $(GRADE_PARTITION)
ci_partition_spare := $(SPARE_PARTITION)
ci_top_grade := $(GRADE_TOP)
ci_top_spare := $(SPARE_TOP)
ci_benches_grade := stream-bench CHECKS=$(ci_dir)/grade
ci_benches_spare := stream-bench write-buffer-bench defects-bench BENCH_RTL_DIR=$(SPARE_RTL_DIR) CHECKS=$(ci_dir)/spare

define ci_level_steps
$(ci_dir)/$(1)-quadrant-function.result: $(ci_dir)/rtl-copies.result
	$$(call ci_step,$(1)-quadrant-function,rtl-copies,signoff run signoff/$(ci_partition_$(1)).toml -D build=$$(BUILD) --only $$(ci_function) \
	  -j $$(CI_SIGNOFF_CORES) --out $$(ci_dir)/signoff/$(ci_partition_$(1)))

$(ci_dir)/$(1)-lamprey-function.result: $(ci_dir)/rtl-copies.result
	$$(call ci_step,$(1)-lamprey-function,rtl-copies,signoff run signoff/$(ci_top_$(1)).toml -D build=$$(BUILD) --only $$(ci_function) \
	  -j $$(CI_SIGNOFF_CORES) --out $$(ci_dir)/signoff/$(ci_top_$(1)) \
	  && $$(MAKE) --no-print-directory $(ci_benches_$(1)))

$(ci_dir)/$(1)-quadrant-flow.result: $(ci_dir)/rtl-copies.result
	$$(call ci_step,$(1)-quadrant-flow,rtl-copies,$$(MAKE) --no-print-directory \
	  $$(BUILD)/$(ci_partition_$(1))/reports/check.txt)

$(ci_dir)/$(1)-quadrant-equivalence.result: $(ci_dir)/$(1)-quadrant-flow.result
	$$(call ci_step,$(1)-quadrant-equivalence,$(1)-quadrant-flow,$$(MAKE) --no-print-directory \
	  $$(BUILD)/$(ci_partition_$(1))/eqcheck/pass.txt)

$(ci_dir)/$(1)-quadrant-early.result: $(ci_dir)/$(1)-quadrant-flow.result
	$$(call ci_step,$(1)-quadrant-early,$(1)-quadrant-flow,signoff run signoff/$(ci_partition_$(1)).toml -D build=$$(BUILD) \
	  --early $$(BUILD)/$(ci_partition_$(1))/placed.def -j $$(CI_SIGNOFF_CORES) --out $$(ci_dir)/signoff/$(ci_partition_$(1)).early)

$(ci_dir)/$(1)-quadrant-floorplan.result: $(ci_dir)/$(1)-quadrant-flow.result
	$$(call ci_step,$(1)-quadrant-floorplan,$(1)-quadrant-flow,$$(MAKE) --no-print-directory \
	  $$(BUILD)/$(ci_partition_$(1))/reports/floorplan_check.txt)

# the top is synthesized against the placed partition's views
$(ci_dir)/$(1)-lamprey-synthesis.result: $(ci_dir)/$(1)-quadrant-flow.result
	$$(call ci_step,$(1)-lamprey-synthesis,$(1)-quadrant-flow,$$(MAKE) --no-print-directory \
	  $$(BUILD)/$(ci_partition_$(1))/views/quadrant.lef \
	  && $$(MAKE) --no-print-directory $$(BUILD)/$(ci_top_$(1))/synth/netlist.v)

$(ci_dir)/$(1)-lamprey-early.result: $(ci_dir)/$(1)-lamprey-synthesis.result
	$$(call ci_step,$(1)-lamprey-early,$(1)-lamprey-synthesis,signoff run signoff/$(ci_top_$(1)).toml -D build=$$(BUILD) \
	  --early $$(BUILD)/$(ci_top_$(1))/synth/netlist.v -j $$(CI_SIGNOFF_CORES) --out $$(ci_dir)/signoff/$(ci_top_$(1)).early)
endef
$(foreach level,$(ci_levels),$(eval $(call ci_level_steps,$(level))))
