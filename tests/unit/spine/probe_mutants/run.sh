#!/usr/bin/env bash
# Resolver sidelobe-test mutants

set -u
cd "$(dirname "$0")/../../../.."

out=build/probe_mutants
seed=${SPINE_SEED:-1}
cpus=${SPINE_CPUS:-0-3}
here=tests/unit/spine/probe_mutants
killed=0
survived=0
mkdir -p "$out"

# Write the unit bench's vectors
echo "== vectors"
if ! taskset -c "$cpus" python3 tests/unit/spine/resolve_vectors.py --seed "$seed" \
       --out "$out/resolve_vectors.hex" > "$out/resolve_vectors.log" 2>&1; then
  echo "vectors failed, see $out/resolve_vectors.log"
  exit 1
fi
grep -E " cases to " "$out/resolve_vectors.log"

# Build the bench on a design in a folder
build() {
  local dir=$1
  sed "s#^rtl/srs_resolve.sv\$#$dir/srs_resolve.sv#" tests/unit/spine/resolve.f > "$dir/resolve.f"
  taskset -c "$cpus" verilator --binary --timing -j 3 -Wno-fatal --top-module tb_resolve \
    -f "$dir/resolve.f" --Mdir "$dir/obj" -o sim > "$dir/build.log" 2>&1
}

# Play a vector file; print the cases that failed with their labels
play() {
  local dir=$1 vectors=$2 log=$3
  taskset -c "$cpus" "$dir/obj/sim" "+seed=$seed" "+vectors=$vectors" > "$log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ] && grep -q "^1 passed, 0 failed" "$log"; then
    return 0
  fi
  grep -oE "^Error: case [0-9]+" "$log" | awk '{print $3}' | sort -un | head -4 | while read -r index; do
    echo "   case $index: $(awk -v i="$index" '$1 == i {sub(/^[0-9]+ /, ""); print}' "${vectors%.hex}.labels")"
  done
  grep -m 1 -E "^tb_resolve: [0-9]+ cases," "$log" | sed 's/^/   /'
  return 1
}

# Check the design as it is first
dir=$out/design
mkdir -p "$dir"
cp rtl/srs_resolve.sv "$dir/"
echo "== design"
if ! build "$dir"; then
  echo "design: build failed, see $dir/build.log"
  exit 1
fi
if ! play "$dir" "$out/resolve_vectors.hex" "$dir/sim.log"; then
  echo "design: fails the vectors, see $dir/sim.log"
  exit 1
fi
echo "design passes the vectors"

# Apply each mutant to a copy and play the vectors
for patch in "$here"/*.patch; do
  name=$(basename "$patch" .patch)
  dir=$out/$name
  mkdir -p "$dir"
  echo "== $name: $(head -1 "$patch")"
  if ! patch -s -o - rtl/srs_resolve.sv < "$patch" > "$dir/srs_resolve.sv" 2> "$dir/patch.log" \
     || cmp -s rtl/srs_resolve.sv "$dir/srs_resolve.sv"; then
    echo "$name: the patch did not apply, see $dir/patch.log"
    exit 1
  fi
  if ! build "$dir"; then
    echo "$name: build failed, see $dir/build.log"
    exit 1
  fi
  if play "$dir" "$out/resolve_vectors.hex" "$dir/sim.log"; then
    echo "$name: survived"
    survived=$((survived + 1))
  else
    echo "$name: killed"
    killed=$((killed + 1))
  fi
done

echo "$killed killed, $survived survived"
