# Unit growth against the release
# Synthesizes the release RTL from git and the working tree's RTL with the
# units kept apart, side by side, about 20 min. Not part of CI.
GROWTH_RELEASE := 1c95cd4
GROWTH_NEW     := u_serial
GROWTH_TABLE   := doc/spec/tables/unit_growth.rst

.PHONY: growth
growth:
	$(PYTHON) flow/growth.py --release $(GROWTH_RELEASE) --out $(BUILD)/growth --table $(GROWTH_TABLE) \
	    $(addprefix --new ,$(GROWTH_NEW)) --command "make growth"

# Parts of the units over a tenth, kept apart one level further down. Its
# table stays in the build folder, because the extra boundaries change the
# counts of those units.
GROWTH_DETAIL := u_scheduler g_station[*].u_fm

.PHONY: growth-detail
growth-detail:
	$(PYTHON) flow/growth.py --release $(GROWTH_RELEASE) --out $(BUILD)/growth-detail \
	    --table $(BUILD)/growth-detail/table.rst $(addprefix --new ,$(GROWTH_NEW)) \
	    $(foreach unit,$(GROWTH_DETAIL),--detail '$(unit)') --command "make growth-detail"

# Generator on broken copies of the last growth run
.PHONY: growth-selftest
growth-selftest:
	tests/units/common/growth_selftest.sh $(BUILD)/growth $(BUILD)/growth-selftest $(GROWTH_RELEASE)
