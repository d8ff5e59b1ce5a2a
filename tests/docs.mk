# DOCUMENTATION CHECK
# Every tracked .rst file parses with docutils without a warning or an error. The self-test's bad document has a
# table with text in its column margin, and the check must fail on it for that reason alone.
DOCS_BUILD ?= build/docs_selftest

.PHONY: docs-check docs-check-selftest

docs-check:
	python3 tests/check_docs.py

docs-check-selftest:
	@rm -rf $(DOCS_BUILD)
	@mkdir -p $(DOCS_BUILD)
	cp tests/cases/broken_table.rst $(DOCS_BUILD)/broken_table.rst
	@if python3 tests/check_docs.py $(DOCS_BUILD)/broken_table.rst > $(DOCS_BUILD)/check.log 2>&1; then \
		cat $(DOCS_BUILD)/check.log; echo "the docs check passed a malformed table"; exit 1; fi
	@grep "^$(DOCS_BUILD)/broken_table.rst:[0-9]*: (ERROR/3) Malformed table" $(DOCS_BUILD)/check.log \
		&& grep -q "^Text in column margin in table line 4\.$$" $(DOCS_BUILD)/check.log \
		&& grep -q "^DOCS FAIL: 1 of 1 files: $(DOCS_BUILD)/broken_table.rst$$" $(DOCS_BUILD)/check.log \
		|| { cat $(DOCS_BUILD)/check.log; echo "the docs check failed for another reason"; exit 1; }
	@echo "the docs check fails on the malformed table, as it must"
