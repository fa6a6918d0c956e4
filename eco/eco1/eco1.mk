# Release 1.1: the converter held off from reset and in scan, as a change
# on the routed release 1.0 top. The frozen RTL and tests stay as they are;
# the patches here are applied to a copy, which the change's synthesis,
# benches, equivalence and sign-off read.

ECO1 := $(BUILD)/aphid_ssp_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_BASE_FILES := $(shell find rtl tb model tests -type f ! -path '*__pycache__*' | sort)

.PHONY: eco1-sources

eco1-sources: $(ECO1_SRC)/applied

$(ECO1)/sources.md5: FORCE
	$(call stamp,$(ECO1_PATCHES) $(ECO1_BASE_FILES),)

$(ECO1_SRC)/applied: $(ECO1)/sources.md5
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	tar cf - --exclude=__pycache__ rtl tb model tests | tar xf - -C $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	touch $@
