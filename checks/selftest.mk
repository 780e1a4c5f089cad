# ==============================================================================
# selftest.mk    Self-test targets of the project's own checks
# ==============================================================================

.PHONY: selftest selftest-early

# Every own check on a bad copy of its input, which it must fail
selftest: $(BUILD)/final.v $(BUILD)/final.odb $(BUILD)/synth.v $(BUILD)/floorplan.odb $(BUILD)/global_place.odb \
          build/checks/parasitics/ss_100C_1v60.spef
	BUILD=$(BUILD) bash checks/selftest.sh

# The cases that need no routed database
selftest-early: $(BUILD)/global_place.odb
	BUILD=$(BUILD) bash checks/selftest.sh clock-slew fourstate floorplan

own-checks: selftest
ci: selftest-early
