# release 1.2's base: committed sources and the layouts built from them
BASE_SOURCES_LIST := base/sources.sha256
BASE_LAYOUTS_LIST := base/layouts.sha256
BASE_CHECK = $(PYTHON) scripts/check_base.py --sources $(BASE_SOURCES_LIST) --layouts $(BASE_LAYOUTS_LIST) \
  --complete base/rtl

.PHONY: check-base check-base-bad

check-base:
	@mkdir -p $(BUILD)/base
	@$(BASE_CHECK) --build $(BUILD) > $(BUILD)/base/check.log 2>&1 \
	  || { grep -E "^FAIL" $(BUILD)/base/check.log; exit 1; }
	@tail -1 $(BUILD)/base/check.log

# A copy of the base with one byte of the package changed, and the lane's
# layout listed under a wrong SHA-256, must each fail.
BASE_BAD_DIR := $(BUILD)/base/bad

check-base-bad:
	@rm -rf $(BASE_BAD_DIR)
	@mkdir -p $(BASE_BAD_DIR)/copy
	@cp -r base $(BASE_BAD_DIR)/copy/
	@sed -i '0,/ID_VALUE = 32.hADA3_0001/s//ID_VALUE = 32'"'"'hADA3_0002/' $(BASE_BAD_DIR)/copy/base/rtl/adare_pkg.sv
	@! cmp -s base/rtl/adare_pkg.sv $(BASE_BAD_DIR)/copy/base/rtl/adare_pkg.sv \
	  || { echo "FAIL check-base-bad: the copy of the package is unchanged"; exit 1; }
	@$(BASE_CHECK) --build $(BUILD) --root $(BASE_BAD_DIR)/copy > $(BASE_BAD_DIR)/byte.log 2>&1 \
	  && { echo "FAIL check-base-bad: a changed base/rtl file passed"; exit 1; } || true
	@grep "^FAIL base: source base/rtl/adare_pkg.sv has SHA-256" $(BASE_BAD_DIR)/byte.log
	@awk 'NR == 1 { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } { print $$1 "  " $$2 }' \
	  $(BASE_LAYOUTS_LIST) > $(BASE_BAD_DIR)/layouts.sha256
	@$(PYTHON) scripts/check_base.py --sources $(BASE_SOURCES_LIST) --layouts $(BASE_BAD_DIR)/layouts.sha256 \
	  --build $(BUILD) > $(BASE_BAD_DIR)/sha.log 2>&1 \
	  && { echo "FAIL check-base-bad: a wrong layout SHA-256 passed"; exit 1; } || true
	@grep "^FAIL base: layout adare_lane/final.def has SHA-256" $(BASE_BAD_DIR)/sha.log
	@echo "refused as expected: a changed byte and a wrong SHA-256"
