# Part selection for the bench runners

level=${BENCH_LEVEL:-pipsissewa}
case "$level" in
  pipsissewa)
    design=design.json
    config=signoff/pipsissewa.toml
    ;;
  pipsissewa_lf)
    design=designs/pipsissewa_lf.json
    config=signoff/pipsissewa_lf.toml
    ;;
  *)
    echo "unknown BENCH_LEVEL $level, expected pipsissewa or pipsissewa_lf"
    echo "0 passed, 1 failed"
    exit 1
    ;;
esac

# Print the design's defines, then the bench's, as simulator options
level_defines() {
  python3 - "$root/$design" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
defines = dict(design.get("defines") or {})
defines.update(design["bench"].get("defines") or {})
for name, value in defines.items():
    print(f"-D{name}={value}")
EOF
}

# Print the sign-off's runs of a bench top, one a line, without their clock period
level_runs() {
  python3 - "$root/$design" "$root/$config" "$1" <<'EOF'
import json
import re
import sys
import tomllib

design = json.load(open(sys.argv[1]))
with open(sys.argv[2], "rb") as handle:
    config = tomllib.load(handle)
top = sys.argv[3]
plusargs = []
if design["bench"]["top"] == top:
    plusargs += design["bench"]["plusargs"]
for bench in config.get("extra_bench", []):
    if bench["top"] == top:
        plusargs += bench["plusargs"]
for entry in plusargs:
    print(re.sub(r"\s*\+period_ns=\S+", "", entry).strip())
EOF
}
