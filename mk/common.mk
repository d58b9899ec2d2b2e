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
