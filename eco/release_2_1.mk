# ============================================================================
# release_2_1.mk: release 2.1's chip sources
# ============================================================================

# Release 2.1's sources are release 1.3's with the metal revision of 2.1
# and the chip model's CHIP_ID of 2.1 applied after its patches, in a copy
# of their own. The band's change is in the sources themselves.
REL21_PATCHES := $(REL13_PATCHES) eco/rtl_2_1.patch eco/bench_2_1.patch
REL21_SRC     := $(BUILD)/rel21/src

.PHONY: rel21-sources
rel21-sources:
	@rm -rf $(REL21_SRC).new && mkdir -p $(REL21_SRC).new
	@cp -r rtl tb model $(REL21_SRC).new/
	@for patch in $(REL21_PATCHES); do \
	  patch -p1 -s -d $(REL21_SRC).new < $$patch || { echo "rel21: $$patch does not apply"; exit 1; }; \
	done
	@find $(REL21_SRC).new -name '*.orig' -delete
	@if [ -d $(REL21_SRC) ] && diff -r -q $(REL21_SRC) $(REL21_SRC).new > /dev/null; then \
	  rm -rf $(REL21_SRC).new; echo "rel21: patched sources up to date"; \
	else rm -rf $(REL21_SRC) && mv $(REL21_SRC).new $(REL21_SRC) && echo "rel21: patched sources written"; fi
