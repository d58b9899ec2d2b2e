# narval-exc exciter image
.DEFAULT_GOAL := help
.SUFFIXES:
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include mk/common.mk
include $(sort $(wildcard mk/area-*.mk))

# Release stages below the seeds
ifneq ($(filter release,$(MAKECMDGOALS)),)
SHELL = $(RELEASE_SHELL)
endif

.PHONY: help ci release
help:
	@echo "make ci       lint, model tests, unit and top-level testbenches, synthesis and pack"
	@echo "make release  every full-size result from committed files"
	@echo "make model    Murphi protocol models"

ci: $(CI_TARGETS)
	@echo "ci: all stages passed"

release: $(RELEASE_TARGETS)
	@echo "release: all stages passed"
