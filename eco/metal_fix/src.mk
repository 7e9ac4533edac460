# Metal fix sources: the tapeout revision's patched copy with the fix's patches on top
#   make metal-fix-src
#   make metal-fix-model-test

METAL_FIX = build/metal_fix
METAL_FIX_SRC = $(METAL_FIX)/src
METAL_FIX_STAMPS = $(METAL_FIX)/stamps

# The fix patches the snapshot's own files too, so they are copied beside the
# tapeout revision's patched sources under their repository paths.
METAL_FIX_PATCHES = $(sort $(wildcard eco/metal_fix/*.patch))
METAL_FIX_ECO_RTL = $(sort $(wildcard eco/snapshot/rtl/*.sv))

.PHONY: metal-fix-src metal-fix-model-test
metal-fix-src: $(METAL_FIX_STAMPS)/src.done

$(METAL_FIX_STAMPS)/src.hash: $(SNAPSHOT_STAMPS)/src.hash FORCE
	@$(stamp) $(SNAPSHOT_STAMPS)/src.hash $(METAL_FIX_ECO_RTL) $(METAL_FIX_PATCHES)

$(METAL_FIX_STAMPS)/src.done: $(METAL_FIX_STAMPS)/src.hash $(SNAPSHOT_STAMPS)/src.done
	rm -rf $(METAL_FIX_SRC)
	mkdir -p $(METAL_FIX_SRC)/eco/snapshot/rtl
	tar --exclude=__pycache__ --exclude='*.pyc' -cf - -C $(SNAPSHOT_SRC) . | tar -xf - -C $(METAL_FIX_SRC)
	cp $(METAL_FIX_ECO_RTL) $(METAL_FIX_SRC)/eco/snapshot/rtl/
	for patch in $(METAL_FIX_PATCHES); do \
	  if [ -s $$patch ]; then \
	    echo "applying $$patch"; \
	    patch -d $(METAL_FIX_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	  fi; \
	done
	touch $@

metal-fix-model-test: $(METAL_FIX_STAMPS)/src.done
	$(PYTHON) -m unittest discover -s $(METAL_FIX_SRC)/model -p 'test_*.py'
