# ECO 1 patched copy, its synthesis, bench and model tests

ECO1_COPY_BUILD := build/eco1
ECO1_COPY := $(ECO1_COPY_BUILD)/source
ECO1_COPY_PATCH := eco/eco1.patch
ECO1_COPY_DESIGN := $(ECO1_COPY_BUILD)/design.json
ECO1_COPY_STAMP := $(ECO1_COPY_BUILD)/source.sha256
ECO1_COPY_FILES := design.json rtl tb model tests/cases doc macros constraints
ECO1_COPY_SIGNOFF := signoff/ppe_eco1.toml

.PHONY: eco1-source eco1-synth eco1-bench eco1-test FORCE

eco1-source: $(ECO1_COPY_DESIGN)

# Hash the committed sources, the patch and this file
# The stamp is rewritten only when the hash changes, so the copy is redone on a change of content
# and never on a change of dates alone.
$(ECO1_COPY_STAMP): FORCE
	@mkdir -p $(@D)
	@{ git ls-files -z $(ECO1_COPY_FILES) | xargs -0 sha256sum; \
	    sha256sum $(ECO1_COPY_PATCH) eco/eco1.mk; } \
	    | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# Copy and patch
# A hunk that needs fuzz is refused, and any refused hunk stops make.
$(ECO1_COPY_DESIGN): $(ECO1_COPY_STAMP)
	@echo "Copying the committed sources to $(ECO1_COPY) and applying $(ECO1_COPY_PATCH)"
	@rm -rf $@ $(ECO1_COPY)
	@mkdir -p $(ECO1_COPY)
	@git ls-files -z $(ECO1_COPY_FILES) | xargs -0 cp --parents -t $(ECO1_COPY)
	@patch -p1 --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch \
	    -d $(ECO1_COPY) -i $(abspath $(ECO1_COPY_PATCH)) > $(ECO1_COPY_BUILD)/patch.log || \
	    { cat $(ECO1_COPY_BUILD)/patch.log; echo "FAIL: $(ECO1_COPY_PATCH) does not apply to the sources"; exit 1; }
	@cat $(ECO1_COPY_BUILD)/patch.log
	$(file > $(ECO1_COPY_BUILD)/design.py,$(ECO1_COPY_SCRIPT))
	@python3 $(ECO1_COPY_BUILD)/design.py $(ECO1_COPY) > $@.new
	@mv $@.new $@
	@echo "Wrote $@, its paths relative to the project's root"

# Design description of the copy, as seen from the project's root
# Every path that the copy holds gets the copy's folder in front, a define's quoted path included.
# A path outside the copy (the flow's settings) still names the project's own file.
define ECO1_COPY_SCRIPT
import json
import re
import sys
from pathlib import Path

source = Path(sys.argv[1])
design = json.loads((source / "design.json").read_text())


def placed(path):
    return f"{source}/{path}" if (source / path).exists() else path


def place(table, keys):
    for key in keys:
        value = table.get(key)
        if isinstance(value, list):
            table[key] = [placed(path) for path in value]
        elif isinstance(value, str):
            table[key] = placed(value)


def place_define(define):
    found = re.fullmatch(r'(\w+)="(.*)"', define)
    return f'{found[1]}="{placed(found[2])}"' if found else define


place(design, ["files", "inc", "spec", "model"])
place(design["flow"], ["config", "sdc"])
place(design["bench"], ["files", "inc", "data"])
design["bench"]["defines"] = [place_define(define) for define in design["bench"].get("defines") or []]
print(json.dumps(design, indent=2))
endef

# Synthesis of the copy's RTL, with the project's synthesis in a folder of its own
# The copy's operators are built as the base's synthesis built them, so that the equivalence check
# can prove the base's routed netlist with the patch against this one: built afresh, the solver's
# and the accumulator's multipliers came out another way, and the check left 71 registers that they
# feed undecided in every run (runs r55 and r67).
ECO1_SYNTH_LIKE := build/synth/ppe_synth.choices.txt
eco1-synth: $(ECO1_COPY_DESIGN)
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_COPY_BUILD)/synth SYNTH_DESIGN=$(ECO1_COPY_DESIGN) \
	    SYNTH_LIKE=$(ECO1_SYNTH_LIKE)

# Function checks of the sign-off command on the copy
eco1-bench: $(ECO1_COPY_DESIGN)
	signoff run $(ECO1_COPY_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/eco1_bench

# Model tests of the copy, which also check that its vectors are current
eco1-test: $(ECO1_COPY_DESIGN)
	cd $(ECO1_COPY) && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider model
