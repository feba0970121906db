#!/bin/bash
# Line coverage of rtl/core across the Verilator benches of tests/manifest: coverage.sh [--only TEXT]
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
limit=90
only=${2:-}
[ "${1:-}" = "--only" ] || only=""
out=$root/build/release/cov${only:+_$only}

fail() {
  echo "coverage: FAILED, $1"
  exit 1
}

command -v verilator > /dev/null && command -v verilator_coverage > /dev/null || fail "Verilator is not installed"
rm -rf $out
mkdir -p $out/data $out/logs

# A bench that leaves through the C library's exit() skips the coverage
# write at the end of the generated main, so every coverage build links this
# handler, which writes the counts at exit as well.
cat > $out/write_at_exit.cpp << 'EOF'
#include "verilated.h"
#include "verilated_cov.h"
#include <cstdlib>

static void write_coverage() { Verilated::threadContextp()->coveragep()->write(); }
static const int registered = std::atexit(write_coverage);
EOF

# benches and their own settings
python3 - "$root" "$out" "$only" > $out/plan.txt << 'EOF' || fail "cannot read the test manifests"
import glob, os, re, shlex, subprocess, sys

root, out, only = sys.argv[1:4]
benches = {}
tests = []
for path in sorted(glob.glob(f"{root}/tests/manifest/*.txt")):
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split(" | ")]
        name, command = fields[0], fields[-1]
        if "expect-fail" in command or re.search(r"\bcatch-", command):
            continue
        dirs = re.findall(r"make\b[^&|;]*?-C\s+(\S+)", command)
        if not dirs or (only and only not in name):
            continue
        tests.append((name, command, dirs))
        for directory in dirs:
            benches.setdefault(directory, None)

for directory in benches:
    query = "coverage-settings: ; @echo '$(BUILD)'; echo '$(VFLAGS)'"
    result = subprocess.run(["make", "-s", "-C", directory, "--eval", query, "coverage-settings"],
                            cwd=root, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or len(lines) != 2 or not lines[0] or "--binary" not in lines[1]:
        print(f"UNUSABLE {directory} takes no BUILD and VFLAGS override")
        continue
    build = lines[0]
    target = "bins" if re.search(r"^bins:", open(f"{root}/{directory}/Makefile").read(), re.M) else "bin"
    name = directory.replace("tb/unit/", "").replace("tb/", "").replace("/", "_")
    flags = f"{lines[1]} --coverage-line {out}/write_at_exit.cpp"
    benches[directory] = (name, os.path.relpath(build, root), f"{out}/{name}", flags, target)
    print("BENCH", directory, target, f"{out}/{name}", flags, sep="\t")

paths = sorted(((bench[1], bench[2]) for bench in benches.values() if bench), key=lambda pair: -len(pair[0]))
for name, command, dirs in tests:
    if any(benches[directory] is None for directory in dirs):
        print(f"SKIP\t{name}\tits bench takes no coverage flags")
        continue
    for directory in dirs:
        _, _, build, flags, _ = benches[directory]
        command = re.sub(rf"(-C\s+{re.escape(directory)})(\s)",
                         lambda match: f"{match.group(1)} BUILD={build} VFLAGS={shlex.quote(flags)}{match.group(2)}",
                         command)
    for original, replacement in paths:
        command = re.sub(rf"(^|[\s=(]){re.escape(original)}/", rf"\g<1>{replacement}/", command)
    print("TEST", name, command, sep="\t")
EOF
grep "^UNUSABLE\|^SKIP" $out/plan.txt
grep -q "^TEST" $out/plan.txt || fail "no bench test found in tests/manifest"

# Coverage builds. Each binary is wrapped so that its counts land in the
# test's own file, and the wrapper is dated a day ahead so that an edit to the
# sources during the run cannot make a bench rebuild over it.
while IFS=$'\t' read -r kind directory target build flags; do
  [ "$kind" = BENCH ] || continue
  echo "building $directory with line coverage"
  mkdir -p $build
  make -s -C $directory BUILD=$build VFLAGS="$flags" $target > $out/logs/build_$(basename $build).log 2>&1 \
    || { tail -20 $out/logs/build_$(basename $build).log; fail "coverage build of $directory failed"; }
  for binary in $(find $build -maxdepth 2 -type f -perm -u+x -name 'V*' ! -name '*.real'); do
    mv $binary $binary.real
    printf '#!/bin/sh\nexec "$0.real" "$@" "+verilator+coverage+file+$COVERAGE_DIR/$(basename "$0").$$.dat"\n' > $binary
    chmod +x $binary
    touch -d tomorrow $binary
  done
done < $out/plan.txt

# Every point of wb_core at a count of zero, so that files no bench reaches
# still count against the total.
echo "building wb_core for its list of coverage points"
verilator --binary --coverage-line -Wno-fatal -Wno-lint -Wno-style --top-module wb_core -j 3 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir $out/points \
  $(python3 scripts/files.py core-sim) > $out/logs/points.log 2>&1 \
  || { tail -20 $out/logs/points.log; fail "wb_core does not build for coverage"; }
$out/points/Vwb_core +verilator+coverage+file+$out/data/points.dat > /dev/null 2>&1
[ -s $out/data/points.dat ] || fail "wb_core wrote no coverage points"

# tests, two at a time
grep "^TEST" $out/plan.txt | cut -f2,3 > $out/tests.txt
echo "running $(wc -l < $out/tests.txt) tests"
python3 - "$root" "$out" << 'EOF'
import concurrent.futures, os, subprocess, sys

root, out = sys.argv[1:3]

def run(line):
    name, command = line.rstrip("\n").split("\t", 1)
    os.makedirs(f"{out}/data/{name}", exist_ok=True)
    environment = dict(os.environ, COVERAGE_DIR=f"{out}/data/{name}")
    with open(f"{out}/logs/{name}.log", "w") as log:
        try:
            status = subprocess.run(command, shell=True, cwd=root, env=environment, stdout=log,
                                    stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, timeout=3600).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return name, status

with open(f"{out}/tests.txt") as handle:
    lines = handle.readlines()
with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
    results = list(pool.map(run, lines))
failed = [name for name, status in results if status != 0]
for name in failed:
    print(f"test failed, its counts still taken: {name}")
print(f"{len(results) - len(failed)} tests passed, {len(failed)} failed")
EOF

# a binary that ran without its wrapper leaves coverage.dat where it ran
strays=$(find . -path ./build -prune -o -name coverage.dat -newer $out/plan.txt -print)
if [ -n "$strays" ]; then
  rm -f $strays
  fail "a bench ran without its coverage wrapper and wrote $strays"
fi

# merge, with the hierarchy dropped so that one line counts once
python3 - "$root" "$out" "$limit" << 'EOF'
import collections, glob, os, re, sys

root, out, limit = sys.argv[1], sys.argv[2], float(sys.argv[3])
counts = collections.Counter()
files = glob.glob(f"{out}/data/**/*.dat", recursive=True)
for path in files:
    for line in open(path, encoding="latin-1"):
        match = re.match(r"C '(.*)' (\d+)$", line.rstrip("\n"))
        if not match:
            continue
        fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
        if not fields.get("page", "").startswith(("v_line", "v_branch")):
            continue
        fields["f"] = os.path.relpath(os.path.realpath(os.path.join(root, fields["f"])), os.path.realpath(root))
        # one point for every instance and every parameter set of a module
        fields["h"] = "*"
        fields["page"] = re.sub(r"__.*$", "", fields["page"])
        key = "\x01".join(f"{name}\x02{value}" for name, value in sorted(fields.items()))
        # the wb_core run only lists the points; its own counts are dropped
        counts[key] += 0 if os.path.basename(path) == "points.dat" else int(match.group(2))

with open(f"{out}/merged.dat", "w", encoding="latin-1") as merged:
    merged.write("# SystemC::Coverage-3\n")
    for key, count in sorted(counts.items()):
        merged.write(f"C '\x01{key}' {count}\n")

per_file = collections.defaultdict(lambda: [0, 0])
for key, count in counts.items():
    fields = dict(item.split("\x02", 1) for item in key.split("\x01"))
    if re.match(r"rtl/core/[^/]+\.sv$", fields["f"]):
        per_file[fields["f"]][1] += 1
        per_file[fields["f"]][0] += count > 0

for path in sorted(glob.glob(f"{root}/rtl/core/*.sv")):
    name = os.path.relpath(path, root)
    if name not in per_file and name != "rtl/core/wb_pkg.sv":
        print(f"{name:36s} no coverage points")
covered = sum(hit for hit, _ in per_file.values())
total = sum(points for _, points in per_file.values())
for name, (hit, points) in sorted(per_file.items()):
    print(f"{name:36s} {hit:6d} / {points:6d}  {100.0 * hit / points:6.1f} %")
if total == 0:
    print("coverage: FAILED, no coverage points of rtl/core were found")
    sys.exit(1)
percent = 100.0 * covered / total
print(f"{'rtl/core total':36s} {covered:6d} / {total:6d}  {percent:6.1f} %  (line and branch points of --coverage-line)")
if percent < limit:
    print(f"coverage: FAILED, {percent:.1f} % is under {limit:g} %")
    sys.exit(1)
print(f"coverage: passed, {percent:.1f} %")
EOF
status=$?
verilator_coverage --annotate $out/annotated --annotate-min 1 $out/merged.dat > $out/logs/annotate.log 2>&1 \
  && echo "annotated sources in $out/annotated"
exit $status
