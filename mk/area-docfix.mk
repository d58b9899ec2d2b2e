# Specification table listings and the upconverter spur set
DOCFIX_BUILD := $(BUILD)/docfix
DOCFIX_TABLE_SOURCES := tools/docgen/gen_tables.py model/include/sbg_tables.h model/include/fm_tables.h \
                        rtl/sbg/sbg_coef_rom.sv rtl/fm/fm_coef_rom.sv rtl/fm/fm_tone_rom.sv

.PHONY: docgen test-docgen measure-upc-spur-set

# Write the listings
docgen:
	$(PYTHON) tools/docgen/gen_tables.py

# Check the listings against the model tables and the ROMs
test-docgen: $(DOCFIX_BUILD)/docgen.pass

$(DOCFIX_BUILD)/docgen.pass: $(call stamp,docfix-tables,$(DOCFIX_TABLE_SOURCES) $(wildcard doc/spec/tables/*.rst))
	@mkdir -p $(@D)
	$(PYTHON) tools/docgen/gen_tables.py --check
	touch $@

# Hold words outside the excluded set of the upconverter spur target
$(DOCFIX_BUILD)/bin/upc_spur_words: $(call stamp,docfix-spur,tools/docgen/upc_spur_words.cpp model/src/upc.cpp \
                                    model/include/upc.h model/include/upc_tables.h model/include/exciter.h model/include/fixed.h)
	@mkdir -p $(@D)
	g++ -std=c++17 -O2 -Wall -Wextra -Werror -iquote model/include tools/docgen/upc_spur_words.cpp model/src/upc.cpp -o $@

measure-upc-spur-set: $(DOCFIX_BUILD)/bin/upc_spur_words
	$(DOCFIX_BUILD)/bin/upc_spur_words verify 256 12 24 150 11

CI_TARGETS += test-docgen
RELEASE_TARGETS += measure-upc-spur-set
