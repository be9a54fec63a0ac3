# release 1.2: a metal-only functional ECO on the routed database of release 1.1
#
# the frozen design's RTL, bench and flow stay as they are, so that the stages above still rebuild
# release 1.1; the revised RTL, bench and model are patched copies in the build folder, and the
# ECO stages below start from release 1.1's final database

ECO_DIR := $(BUILD_DIR)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_SOURCES := $(shell find rtl tb model tests/cases -type f 2>/dev/null | sort)

.PHONY: eco_src
eco_src: $(ECO_SRC)/.patched

# a fresh copy each time the sources or the patches change
$(ECO_SRC)/.patched: $(ECO_SOURCES) $(ECO_PATCHES)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do test ! -s $$patch || patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@
