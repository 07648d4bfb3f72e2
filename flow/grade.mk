# SPEED GRADES
# Both grades build the same RTL with the same flow. A grade has its own settings (flow/grade_GRADE.tcl), sign-off
# configuration and build folder, so the two can run side by side.
GRADE ?= 1100
GRADE_SETTINGS = flow/grade_$(GRADE).tcl
ifeq ($(wildcard $(GRADE_SETTINGS)),)
$(error speed grade $(GRADE) has no settings file $(GRADE_SETTINGS))
endif
CORE_PERIOD := $(shell sed -n 's/^set core_period \([0-9.]*\).*/\1/p' $(GRADE_SETTINGS))
ifeq ($(GRADE),1100)
CONFIG ?= signoff/tredegar_sre.toml
BUILD ?= build
else
CONFIG ?= signoff/tredegar_sre_$(GRADE).toml
BUILD ?= build/$(GRADE)
endif
# Sign-off writes its reports under build/signoff, in a folder named after the configuration.
SIGNOFF_DIR = build/signoff/$(basename $(notdir $(CONFIG)))
export GRADE CORE_PERIOD
