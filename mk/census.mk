# cells that synthesis did not make, by class and stage, in a build's
# layouts of both revisions; a released build is read only, so its tables
# go to a folder given as CENSUS_OUT
CENSUS_BUILD ?= build
CENSUS_OUT ?= $(CENSUS_BUILD)/census
PYTHON ?= /usr/bin/python3

.PHONY: cell-census
cell-census:
	@start=$$(date +%s); \
	$(PYTHON) scripts/cell_census.py --build $(CENSUS_BUILD) --out $(CENSUS_OUT) && \
	echo "cell census in $$(( $$(date +%s) - start )) s"
