# release 1.2: the change of ERRORS as an ECO on release 1.1's routed slice

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RELEASE_SOURCES := $(sort $(wildcard rtl/*/*.v) $(wildcard tb/*.sv) $(wildcard tb/*.mk) $(wildcard sim/*.v))

.PHONY: eco-src

eco-src: $(ECO_DIR)/src.hash

# the release's sources copied under build/ and patched there; redone when
# the hash of a source or a patch changes
$(ECO_DIR)/src.hash: FORCE
	@mkdir -p $(ECO_DIR)
	@sha256sum $(ECO_RELEASE_SOURCES) $(ECO_PATCHES) | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@ && [ -d $(ECO_SRC) ]; then rm $@.new; else \
	  rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new && \
	  cp --parents $(ECO_RELEASE_SOURCES) $(ECO_SRC).new/ && \
	  for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -F0 --no-backup-if-mismatch -d $(ECO_SRC).new < $$patch || exit 1; \
	  done && \
	  rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC) && mv $@.new $@ && \
	  echo "eco-src: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"; \
	fi
