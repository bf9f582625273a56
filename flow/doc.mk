# documents: the manual in HTML, and every other page read for markup faults; a warning fails
DOC_ENV = $(BUILD)/docenv
DOC_OUT = $(BUILD)/doc
DOC_PAGES = README.rst tools/README.rst $(wildcard runs/*.rst)

$(DOC_ENV)/ready: doc/requirements.txt
	rm -rf $(DOC_ENV)
	python3 -m venv $(DOC_ENV)
	$(DOC_ENV)/bin/pip install -q -r doc/requirements.txt
	@touch $@

.PHONY: doc
doc: $(DOC_ENV)/ready
	$(DOC_ENV)/bin/sphinx-build -W --keep-going -q -b html doc $(DOC_OUT)/html
	@for page in $(DOC_PAGES); do \
	  $(DOC_ENV)/bin/python -m docutils --halt=warning --report=warning $$page /dev/null || exit 1; \
	done
	@echo "doc: built in $(DOC_OUT)/html, $(words $(DOC_PAGES)) more pages read"
