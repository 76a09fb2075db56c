# Release 1.5's records: the masks to remake, the spare table with the used spares, and their picture

MR_LAYOUT   := $(BUILD)/metal/layout
MR_REPORTS  := $(MR_LAYOUT)/reports
MR_DEF      := $(MR_LAYOUT)/final.def
MR_BASE_DEF := $(BUILD)/spares/layout/final.def
MR_OLD_GDS  ?= $(BUILD)/spares/layout/final.gds
MR_NEW_GDS  ?= $(MR_LAYOUT)/final.gds
MR_NETS     ?=
MR_CHECK    := $(BUILD)/metal/check
MR_LEFS     := $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)
MR_THREADS  := 4

.PHONY: metal-mask-list metal-mask-list-fault metal-spare-table metal-spare-table-case metal-picture-used \
	metal-picture-used-case

# Compare release 1.5's GDS with release 1.4's, layer by layer. It runs every time, since either file can be
# named on the command line
metal-mask-list: $(MR_OLD_GDS) $(MR_NEW_GDS) scripts/mask_diff.py
	@mkdir -p $(MR_REPORTS)
	@echo "metal: masks of $(MR_NEW_GDS) against $(MR_OLD_GDS)"
	python3 scripts/mask_diff.py --old $(MR_OLD_GDS) --new $(MR_NEW_GDS) --out $(MR_REPORTS)/mask_list.txt \
		--threads $(MR_THREADS) > $(MR_REPORTS)/mask_list.log 2>&1 || { tail -5 $(MR_REPORTS)/mask_list.log; exit 1; }
	@grep -E '^(changed|label changes|shared)' $(MR_REPORTS)/mask_list.txt

# Plant one M3 shape in a copy of release 1.4's GDS, which must come out as the only changed mask with the
# shape's area, and give the comparison a missing and a truncated file, which it must refuse
metal-mask-list-fault: $(MR_OLD_GDS) scripts/mask_diff.py tests/cases/gds_shape_added.py
	@mkdir -p $(MR_CHECK)
	python3 tests/cases/gds_shape_added.py $(MR_OLD_GDS) $(MR_CHECK)/gds_shape_added.gds
	python3 scripts/mask_diff.py --old $(MR_OLD_GDS) --new $(MR_CHECK)/gds_shape_added.gds --out $(MR_CHECK)/gds_shape_added.txt \
		--threads $(MR_THREADS) > $(MR_CHECK)/gds_shape_added.log 2>&1 \
		|| { tail -5 $(MR_CHECK)/gds_shape_added.log; echo "metal: the mask list failed on the copy with the added M3 shape"; exit 1; }
	@grep -qxE 'changed masks \(1\): M3 \([0-9]+/[0-9]+\)' $(MR_CHECK)/gds_shape_added.txt \
		|| { grep '^changed' $(MR_CHECK)/gds_shape_added.txt; echo "metal: the mask list did not report M3 alone"; exit 1; }
	@awk -v area=$$(cat $(MR_CHECK)/gds_shape_added.gds.area) '$$8 == "M3" && $$6 == area && $$7 == "changed" { found = 1 } \
		END { exit !found }' $(MR_CHECK)/gds_shape_added.txt \
		|| { echo "metal: the M3 XOR area is not the added shape's, $$(cat $(MR_CHECK)/gds_shape_added.gds.area) um2"; exit 1; }
	@rm -f $(MR_CHECK)/gds_missing.gds
	@head -c 4000000 $(MR_OLD_GDS) > $(MR_CHECK)/gds_truncated.gds
	@for copy in gds_missing gds_truncated; do \
		if python3 scripts/mask_diff.py --old $(MR_OLD_GDS) --new $(MR_CHECK)/$$copy.gds > $(MR_CHECK)/$$copy.log 2>&1; then \
			echo "metal: the mask list passed with $(MR_CHECK)/$$copy.gds"; exit 1; fi; \
		grep '^MASK LIST FAIL' $(MR_CHECK)/$$copy.log; \
	done
	@echo "metal: the mask list reported the added M3 shape alone and refused the missing and truncated files, as it must"

# Spare table of release 1.5 with its used spares and the coverage of the free ones
$(MR_REPORTS)/spare_table.txt: $(MR_DEF) scripts/spare_table.py scripts/check_floorplan.py scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/spare_table.py --def $< --lef $(MR_LEFS) --out $@ > $(MR_REPORTS)/spare_table.log 2>&1 \
		|| { tail -5 $(MR_REPORTS)/spare_table.log; exit 1; }
	@sed -n '/^# Used spares/,/^$$/p' $@

metal-spare-table: $(MR_REPORTS)/spare_table.txt

# Connect an INV and a NOR2 spare in a copy of release 1.4's DEF, which the table must list as the only used spares
metal-spare-table-case: $(MR_BASE_DEF) scripts/spare_table.py tests/cases/spare_used_pair.py
	@mkdir -p $(MR_CHECK)
	python3 tests/cases/spare_used_pair.py $< $(MR_CHECK)/spare_used_pair.def --lef $(MR_LEFS)
	python3 scripts/spare_table.py --def $(MR_CHECK)/spare_used_pair.def --lef $(MR_LEFS) --out $(MR_CHECK)/spare_used_pair.txt \
		> $(MR_CHECK)/spare_used_pair.log 2>&1 || { tail -5 $(MR_CHECK)/spare_used_pair.log; exit 1; }
	@sed -n 's/^used \([^,]*\),.*/\1/p' $(MR_CHECK)/spare_used_pair.txt | sort | diff - <(sort $(MR_CHECK)/spare_used_pair.def.used) \
		|| { echo "metal: the used spares in the table are not the two of the case"; exit 1; }
	@sed -n '/^# Used spares/,/^$$/p' $(MR_CHECK)/spare_used_pair.txt
	@echo "metal: the spare table lists exactly the two spares that the case connected"

# Picture of the used spares and the wiring of the changed nets, MR_NETS naming a file of further nets
metal-picture-used: $(MR_DEF) scripts/picture_spares.py scripts/picture.py scripts/spare_table.py
	python3 scripts/picture_spares.py --def $(MR_DEF) --lef $(MR_LEFS) --out $(MR_LAYOUT)/used_spares.png --threads 2 \
		$(if $(MR_NETS),--nets $(MR_NETS)) > $(MR_LAYOUT)/used_spares.log 2>&1 || { tail -5 $(MR_LAYOUT)/used_spares.log; exit 1; }
	@grep -v '^Warning' $(MR_LAYOUT)/used_spares.log

# Draw the case's used spares, and refuse release 1.4's layout, which uses none
metal-picture-used-case: metal-spare-table-case scripts/picture_spares.py
	python3 scripts/picture_spares.py --def $(MR_CHECK)/spare_used_pair.def --lef $(MR_LEFS) --out $(MR_CHECK)/spare_used_pair.png \
		--threads 2 > $(MR_CHECK)/spare_used_pair_picture.log 2>&1 || { tail -5 $(MR_CHECK)/spare_used_pair_picture.log; exit 1; }
	@grep -v '^Warning' $(MR_CHECK)/spare_used_pair_picture.log
	@if python3 scripts/picture_spares.py --def $(MR_BASE_DEF) --lef $(MR_LEFS) --out $(MR_CHECK)/no_used_spares.png \
		> $(MR_CHECK)/no_used_spares.log 2>&1; then echo "metal: the picture drew release 1.4, which uses no spare"; exit 1; fi
	@grep '^PICTURE FAIL' $(MR_CHECK)/no_used_spares.log
