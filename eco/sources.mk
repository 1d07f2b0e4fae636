# ECO sources
# The RTL of a revision is a copy of rtl/ with the revision's patches from
# eco/patches applied in order, so that rtl/ stays as frozen. Each copy has
# file lists with paths from the project root, for synthesis, simulation and
# equivalence alike.

ECO_RTL := $(BUILD)/eco_rtl

ECO_PATCHES_revb     := eco/patches/revb/desp_ahb.patch
ECO_PATCHES_revc     := $(ECO_PATCHES_revb) eco/patches/revc/desp_regs.patch eco/patches/revc/revision_105.patch
ECO_PATCHES_revc_115 := $(ECO_PATCHES_revb) eco/patches/revc/desp_regs.patch eco/patches/revc/revision_115.patch
ECO_PATCHES_metal_test := $(ECO_PATCHES_revc_115) tests/metal_eco/revision_next.patch tests/metal_eco/irq_hold.patch
ECO_PATCHES_revd     := $(ECO_PATCHES_revb) eco/patches/revd/stop_rule.patch eco/patches/revd/lock_reset.patch

ECO_RTL_SOURCES := $(sort $(wildcard rtl/*.sv rtl/*.f rtl/g115/*.sv))

.PHONY: eco-rtl
.PRECIOUS: $(ECO_RTL)/%/sources.sha $(ECO_RTL)/%/files.f

$(ECO_RTL)/%/sources.sha: FORCE
	$(call stamp,$(ECO_RTL_SOURCES) $(ECO_PATCHES_$*),$(ECO_PATCHES_$*))

# A patch that no longer applies cleanly stops the copy
$(ECO_RTL)/%/files.f: $(ECO_RTL)/%/sources.sha
	@test -n "$(ECO_PATCHES_$*)" || { echo "No patches for ECO sources $*"; exit 1; }
	rm -rf $(ECO_RTL)/$*/rtl
	mkdir -p $(ECO_RTL)/$*
	cp -r rtl $(ECO_RTL)/$*/rtl
	set -e; for patch in $(ECO_PATCHES_$*); do \
	  patch -d $(ECO_RTL)/$* -p1 --forward --no-backup-if-mismatch --reject-file=- --quiet < $$patch; \
	done
	for list in files files_115; do \
	  sed -e 's|^rtl/|$(ECO_RTL)/$*/rtl/|' $(ECO_RTL)/$*/rtl/$$list.f > $(ECO_RTL)/$*/$$list.f.new || exit 1; \
	  mv $(ECO_RTL)/$*/$$list.f.new $(ECO_RTL)/$*/$$list.f; \
	done

eco-rtl: $(ECO_RTL)/revb/files.f $(ECO_RTL)/revd/files.f
