# =============================================================================
# final.mk  Sources of the final revision
# =============================================================================
FINAL_SRC     ?= build/final/src
FINAL_PATCHES := $(sort $(wildcard eco/final_*.patch))

.PHONY: final-src

# -----------------------------------------------------------------------------
# Patched copy of the RTL, bench and designs
# -----------------------------------------------------------------------------
# The patches apply in name order to a fresh copy. A rejected hunk, or one
# that looks reversed or already applied, stops the build. The final bench
# also runs the base RTL, renamed, beside the final block. The copy is kept
# while its inputs' content is unchanged, because sign-off runs of the final
# levels read it while other targets that depend on it are made.
final-src:
	@sum=$$( { find rtl tb designs -type f | sort | xargs sha256sum; \
	           sha256sum $(FINAL_PATCHES) scripts/base_block.py; } | sha256sum | cut -c1-64 ); \
	if [ "$$sum" = "$$(cat $(FINAL_SRC)/inputs.sha256 2>/dev/null)" ]; then \
	  echo "final-src: sources and patches unchanged, copy kept"; \
	else \
	  rm -rf $(FINAL_SRC) && mkdir -p $(FINAL_SRC) && cp -r rtl tb designs $(FINAL_SRC)/ && \
	  for patch_file in $(FINAL_PATCHES); do \
	    echo "final-src: applying $$patch_file"; \
	    patch -p1 --forward --no-backup-if-mismatch -d $(FINAL_SRC) -i $(CURDIR)/$$patch_file || exit 1; \
	  done && \
	  python3 scripts/base_block.py rtl $(FINAL_SRC)/tb/kalisz_base_block.svh && \
	  echo "$$sum" > $(FINAL_SRC)/inputs.sha256; \
	fi
