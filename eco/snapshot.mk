# Snapshot ECO sources: rtl/, model/, tb/ and the model's vectors copied to build/snapshot/src with the ECO's patches
#   make snapshot-src
#   make snapshot-model-test

SNAPSHOT = build/snapshot
SNAPSHOT_SRC = $(SNAPSHOT)/src
SNAPSHOT_STAMPS = $(SNAPSHOT)/stamps

# The testbench patch may not exist yet, so only the patches present are applied.
SNAPSHOT_PATCHES = $(wildcard eco/snapshot/rtl.patch eco/snapshot/model.patch eco/snapshot/tb.patch)
SNAPSHOT_SOURCES = $(shell find rtl model tb tests/cases -type f ! -path '*/__pycache__/*' ! -name '*.pyc' | LC_ALL=C sort)

.PHONY: snapshot-src snapshot-model-test
snapshot-src: $(SNAPSHOT_STAMPS)/src.done

$(SNAPSHOT_STAMPS)/src.hash: FORCE
	@$(stamp) $(SNAPSHOT_PATCHES) $(SNAPSHOT_SOURCES)

# The model's vector test compares its output with tests/cases beside the
# model, so the copy carries the vectors too. Patches must apply without fuzz.
$(SNAPSHOT_STAMPS)/src.done: $(SNAPSHOT_STAMPS)/src.hash
	rm -rf $(SNAPSHOT_SRC)
	mkdir -p $(SNAPSHOT_SRC)
	tar --exclude=__pycache__ --exclude='*.pyc' -cf - rtl model tb tests/cases | tar -xf - -C $(SNAPSHOT_SRC)
	for patch in $(SNAPSHOT_PATCHES); do \
	  if [ -s $$patch ]; then \
	    echo "applying $$patch"; \
	    patch -d $(SNAPSHOT_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	  fi; \
	done
	touch $@

snapshot-model-test: $(SNAPSHOT_STAMPS)/src.done
	$(PYTHON) -m unittest discover -s $(SNAPSHOT_SRC)/model -p 'test_*.py'
