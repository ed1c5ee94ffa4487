# ==============================================================================
# equivalence.mk : equivalence of the synthesized and routed netlists
# ==============================================================================

EQ_WALL_S  ?= 3600
EQ_THREADS ?= 4

eq_top     := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
eq_rtl     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
eq_libs    := $(shell echo 'source flow/settings.tcl; puts [concat $$slow_libs $$macro_lib]' | tclsh)
eq_liberty := $(shell python3 -c 'import sys; print(", ".join(repr(name) for name in sys.argv[1:]))' $(eq_libs))

# ==============================================================================
# Netlists
# ==============================================================================

equiv-synth: EQ_NETLIST = build/synth/$(eq_top).v
equiv-place: EQ_NETLIST = build/place/$(eq_top).v
equiv-route: EQ_NETLIST = build/final/6_final.v

# ==============================================================================
# Scan outputs
# ==============================================================================

# The chains drive scan_out in the netlist while the RTL ties it low, so the
# port leaves both designs. In the netlist copy it becomes a plain wire.
define eq_drop_scan_out
import re, sys
text = open(sys.argv[1]).read()
end = text.index(");") + 2
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:end], count=1)
body = re.sub(r"^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)", r"\1wire\2", text[end:], count=1, flags=re.M)
if header == text[:end] or body == text[end:]:
    sys.exit(f"{sys.argv[1]}: no scan_out port to take off")
open(sys.argv[2], "w").write(header + body)
endef
export eq_drop_scan_out

# ==============================================================================
# Job
# ==============================================================================

# eqcheck refuses paths through the build link and inputs in its own folder,
# so each job runs in the link's real target with its inputs in in/.
# The reference takes the RTL's default LANES, which must equal the flow's.
.PHONY: equiv-synth equiv-place equiv-route
equiv-synth equiv-place equiv-route: equiv-%:
	rm -rf build/eqcheck/$*
	mkdir -p build/eqcheck/$*/in
	gatesyn ref --top $(eq_top) $(addprefix --lib ,$(eq_libs)) --remove-port scan_out \
	  -o build/eqcheck/$*/in/ref.v $(eq_rtl)
	python3 -c "$$eq_drop_scan_out" $(EQ_NETLIST) build/eqcheck/$*/in/net.v
	cp -r build/synth/stages build/eqcheck/$*/in/stages
	sed -e 's|@TOP@|$(eq_top)|g' -e "s|@LIBERTY@|$(eq_liberty)|" \
	  -e 's|@WALL@|$(EQ_WALL_S)|' -e 's|@THREADS@|$(EQ_THREADS)|' \
	  tools/eqcheck.yaml.in > build/eqcheck/$*/job.yaml
	cd $$(realpath build/eqcheck/$*) && eqcheck --config job.yaml
