# Document checks
DOCS_OUT := $(BUILD)/docs

.PHONY: docs-check
docs-check:
	@mkdir -p $(DOCS_OUT)
	$(PYTHON) tools/docs/check_docs.py
	$(PYTHON) tools/docs/check_words.py
	$(PYTHON) tools/docs/selftest.py $(DOCS_OUT)

CI_TARGETS += docs-check
