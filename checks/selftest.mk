# ==============================================================================
# selftest.mk    Self-test targets of the project's own checks
# ==============================================================================

.PHONY: selftest selftest-early selftest-eco

# Every own check on a bad copy of its input, which it must fail. The cases
# run from the base's make, the derivative's and the speed grade's floorplan
# among them.
ifeq ($(LEVEL),bmc)
selftest: $(BUILD)/final.v $(BUILD)/final.odb $(BUILD)/synth.v $(BUILD)/floorplan.odb $(BUILD)/global_place.odb \
          build/checks/parasitics/ss_100C_1v60.spef
	BUILD=$(BUILD) bash checks/selftest.sh

# The cases that need no routed database
selftest-early: $(BUILD)/global_place.odb
	$(MAKE) LEVEL=bmc_one_pipe build/bmc_one_pipe/global_place.odb
	$(MAKE) LEVEL=bmc_90 build/bmc_90/global_place.odb
	BUILD=$(BUILD) ONE_PIPE=build/bmc_one_pipe GRADE_90=build/bmc_90 bash checks/selftest.sh \
	    clock-slew fourstate fourstate-one-pipe fourstate-90 floorplan reset-paths gds-antenna $(if $(filter 1,$(SPARES)),spares) floorplan-one-pipe floorplan-90

# The ECO revision's own cases
selftest-eco: $(BUILD)/final.odb $(ECO)/final.odb $(ECO)/bmc_eco.pins
	BUILD=$(BUILD) ECO=$(ECO) bash checks/selftest.sh macros floorplan-eco

own-checks: selftest
own-checks-eco: selftest-eco
endif
