# release 2.0, clock gating on top of release 1.2
# power/low_power.patch may change only rtl/*.sv and the design's file list. It applies to the release 1.2 copy
# with the design's paths taken back to that copy's own root, and the result goes to build/low_power/src.
LP_NAME ?= low_power
LP_PATCH ?= power/low_power.patch
LP_SRC = build/$(LP_NAME)/src
LP_STAGING = build/$(LP_NAME)/staging
LP_DESIGN_BEFORE = build/$(LP_NAME)/design_before.json

.PHONY: lp-src lp-src-copy lp-src-bad

# made under the lock of the ECO's copy (eco/eco.mk)
lp-src: eco-src
	mkdir -p build/eco
	flock build/eco/.copy.lock $(MAKE) --no-print-directory lp-src-copy

lp-src-copy:
	rm -rf $(LP_STAGING)
	mkdir -p $(LP_STAGING) $(LP_SRC)
	python3 scripts/patch_scope.py $(LP_PATCH)
	cp -r $(ECO_SRC)/. $(LP_STAGING)/
	python3 scripts/eco_design.py --strip $(ECO_SRC) $(ECO_SRC)/design.json > $(LP_DESIGN_BEFORE)
	cp $(LP_DESIGN_BEFORE) $(LP_STAGING)/design.json
	patch -p1 --batch --forward --no-backup-if-mismatch --reject-file=- -d $(LP_STAGING) < $(LP_PATCH)
	python3 scripts/patch_scope.py --design $(LP_DESIGN_BEFORE) $(LP_STAGING)/design.json
	python3 scripts/eco_design.py $(LP_STAGING)/design.json $(LP_SRC) > $(LP_STAGING)/design.json.moved
	mv $(LP_STAGING)/design.json.moved $(LP_STAGING)/design.json
	rsync -r --checksum --delete $(LP_STAGING)/ $(LP_SRC)/

# a patch that reaches into tb/ and model/, and one that changes the bench in design.json, must each stop the copy
lp-src-bad:
	mkdir -p build/low_power_bad
	! $(MAKE) --no-print-directory lp-src LP_NAME=low_power_bad LP_PATCH=tests/cases/low_power_bad.patch \
		> build/low_power_bad/scope.log 2>&1
	cat build/low_power_bad/scope.log
	grep -q '^FAIL: .* touches 2 files outside rtl/\*.sv and design.json: model/meilen_bd.py tb/meilen_bd_tb.sv$$' \
		build/low_power_bad/scope.log
	test ! -e build/low_power_bad/src/design.json
	! $(MAKE) --no-print-directory lp-src LP_NAME=low_power_bad LP_PATCH=tests/cases/low_power_bad_design.patch \
		> build/low_power_bad/design.log 2>&1
	cat build/low_power_bad/design.log
	grep -q '^FAIL: .* changes bench; only files may change$$' build/low_power_bad/design.log
	test ! -e build/low_power_bad/src/design.json
