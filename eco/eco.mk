# functional ECOs on the released layout
# Each ECO's RTL, model and test changes are eco/NAME.patch, applied to a copy of the sources under build/eco/NAME/src.
# The copy is refreshed by content, so that an unchanged patch leaves its files' dates, and the stages after it, alone.
ECO_NAME ?= skip_empty
ECO_SRC = build/eco/$(ECO_NAME)/src
ECO_STAGING = build/eco/$(ECO_NAME)/staging

.PHONY: eco-src

eco-src:
	rm -rf $(ECO_STAGING)
	mkdir -p $(ECO_STAGING)/tests $(ECO_SRC)
	cp -r rtl model tb design.json $(ECO_STAGING)/
	cp -r tests/cases $(ECO_STAGING)/tests/
	patch -p1 --forward --no-backup-if-mismatch --reject-file=- -d $(ECO_STAGING) < eco/$(ECO_NAME).patch
	python3 scripts/eco_design.py $(ECO_STAGING)/design.json $(ECO_SRC) > $(ECO_STAGING)/design.json.moved
	mv $(ECO_STAGING)/design.json.moved $(ECO_STAGING)/design.json
	rsync -r --checksum --delete $(ECO_STAGING)/ $(ECO_SRC)/
