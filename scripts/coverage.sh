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
mkdir -p $out/data $out/logs $out/tree

# The run builds and tests a copy of the tree, so that an edit made while it
# runs cannot give one file's points two sets of line numbers.
tar -C $root --exclude=./build --exclude=./.git -cf - . | tar -C $out/tree -xf - || fail "cannot copy the tree"
cd $out/tree
tree=$(pwd -P)
mkdir -p build
echo "sources: $(find . -path ./build -prune -o -type f -print0 | sort -z | xargs -0 sha256sum | sha256sum | cut -c1-16) (sha256 of the copied tree)"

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
python3 - "$tree" "$out" "$only" > $out/plan.txt << 'EOF' || fail "cannot read the test manifests"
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
        miss = "miss" if len(fields) == 3 and fields[1].startswith("miss:") else "-"
        if "expect-fail" in command or re.search(r"\bcatch-", command):
            continue
        dirs = re.findall(r"make\b[^&|;]*?-C\s+(\S+)", command)
        if not dirs or (only and only not in name):
            continue
        tests.append((name, command, dirs, os.path.basename(path), miss))
        for directory in dirs:
            benches.setdefault(directory, None)

for directory in benches:
    query = "coverage-settings: ; @echo '$(BUILD)'; echo '$(VFLAGS)'"
    result = subprocess.run(["make", "-s", "-C", directory, "--eval", query, "coverage-settings"],
                            cwd=root, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or len(lines) != 2 or not lines[0] or not re.search(r"--binary|--exe", lines[1]):
        print(f"UNUSABLE {directory} takes no BUILD and VFLAGS override")
        continue
    build = lines[0]
    if os.path.relpath(build, root).startswith(".."):
        print(f"UNUSABLE {directory} builds in {build}, outside the tree")
        continue
    makefile = open(f"{root}/{directory}/Makefile").read()
    target = "bins" if re.search(r"^bins:", makefile, re.M) else "bin"
    # a bench whose own targets start parallel jobs has its tests run alone
    wide = re.search(r"^\s*\$\(MAKE\)[^\n]*\s-j\s*([0-9]|\$\()", makefile, re.M) is not None
    name = directory.replace("tb/unit/", "").replace("tb/", "").replace("/", "_")
    flags = f"{lines[1]} --coverage-line {out}/write_at_exit.cpp"
    benches[directory] = (name, os.path.relpath(build, root), f"{out}/{name}", flags, target, wide)
    print("BENCH", directory, target, f"{out}/{name}", flags, sep="\t")

paths = sorted(((bench[1], bench[2]) for bench in benches.values() if bench), key=lambda pair: -len(pair[0]))
for name, command, dirs, manifest, miss in tests:
    if any(benches[directory] is None for directory in dirs):
        print(f"SKIP\t{name}\tits bench takes no coverage flags")
        continue
    wide = "wide" if any(benches[directory][5] for directory in dirs) else "-"
    for directory in dirs:
        _, _, build, flags, _, _ = benches[directory]
        command = re.sub(rf"(-C\s+{re.escape(directory)})(\s)",
                         lambda match: f"{match.group(1)} BUILD={build} VFLAGS={shlex.quote(flags)}{match.group(2)}",
                         command)
    for original, replacement in paths:
        command = re.sub(rf"(^|[\s=(]){re.escape(original)}/", rf"\g<1>{replacement}/", command)
    print("TEST", name, manifest, wide, miss, command, sep="\t")
EOF
grep "^UNUSABLE\|^SKIP" $out/plan.txt && fail "every bench of the manifests must build with coverage"
grep -q "^TEST" $out/plan.txt || fail "no bench test found in tests/manifest"

# Coverage builds. Each binary is wrapped so that its counts land in the
# test's own file.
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

# Tests. The lines of one manifest run in order, because a later line may
# use what an earlier one made (the top-level bench's logs). Manifests run
# two at a time, after those of wide benches, which run alone.
grep "^TEST" $out/plan.txt | cut -f2- > $out/tests.txt
echo "running $(wc -l < $out/tests.txt) tests"
python3 - "$tree" "$out" << 'EOF'
import collections, concurrent.futures, os, subprocess, sys

root, out = sys.argv[1:3]

def run(name, command):
    os.makedirs(f"{out}/data/{name}", exist_ok=True)
    environment = dict(os.environ, COVERAGE_DIR=f"{out}/data/{name}")
    with open(f"{out}/logs/{name}.log", "w") as log:
        try:
            status = subprocess.run(command, shell=True, cwd=root, env=environment, stdout=log,
                                    stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, timeout=3600).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return status

def run_group(tests):
    return [(name, miss, run(name, command)) for name, miss, command in tests]

groups = collections.OrderedDict()
wide = set()
with open(f"{out}/tests.txt") as handle:
    for line in handle:
        name, manifest, spread, miss, command = line.rstrip("\n").split("\t", 4)
        groups.setdefault(manifest, []).append((name, miss, command))
        if spread == "wide":
            wide.add(manifest)

results = []
for manifest in groups:
    if manifest in wide:
        results += run_group(groups[manifest])
with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
    for group in pool.map(run_group, [tests for manifest, tests in groups.items() if manifest not in wide]):
        results += group

failed = [name for name, miss, status in results if status != 0 and miss != "miss"]
misses = [name for name, miss, status in results if status != 0 and miss == "miss"]
passed_misses = [name for name, miss, status in results if status == 0 and miss == "miss"]
for name in failed:
    print(f"test failed, its counts still taken: {name}")
for name in misses:
    print(f"listed miss failed, its counts still taken: {name}")
for name in passed_misses:
    print(f"listed miss passed: {name}")
print(f"{len(results) - len(failed) - len(misses)} tests passed, {len(failed)} failed, {len(misses)} listed misses failed")
EOF

# a binary that ran without its wrapper leaves coverage.dat where it ran
strays=$(find . -path ./build -prune -o -name coverage.dat -newer $out/plan.txt -print)
if [ -n "$strays" ]; then
  rm -f $strays
  fail "a bench ran without its coverage wrapper and wrote $strays"
fi

# merge, with the hierarchy dropped so that one line counts once
python3 scripts/coverage_merge.py --root $tree --points $out/data/points.dat --merged $out/merged.dat --limit $limit \
  $(find $out/data -name '*.dat' ! -name points.dat)
status=$?
verilator_coverage --annotate $out/annotated --annotate-min 1 $out/merged.dat > $out/logs/annotate.log 2>&1 \
  && echo "annotated sources in $out/annotated"
exit $status
