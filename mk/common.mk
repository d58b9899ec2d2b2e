# Common settings
BUILD   ?= build
PYTHON  ?= python3
STAMPS  := $(BUILD)/stamps
TPS_SHORT := 655360

# Content stamps
# $(call stamp,NAME,FILES) expands to a file that changes only when the
# content of FILES changes, so stages rebuild on content and not on dates.
stamp = $(shell $(PYTHON) flow/stamp.py $(STAMPS)/$(1).sha $(2))

CI_TARGETS      :=
RELEASE_TARGETS :=

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Release shell
# In the release every recipe but those of RELEASE_FULL_SHARE runs at a lower
# share than the place-and-route seeds (reason in flow/stage_share.sh). It is
# set here, ahead of every file that calls the shell, because .ci/release
# passes it on the command line through its timed shell.
RELEASE_SHELL = $(PROJECT_ROOT)/flow/stage_share.sh $(if $(filter $(RELEASE_FULL_SHARE),$@),full,low) --target=$@
