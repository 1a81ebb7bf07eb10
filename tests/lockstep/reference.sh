#!/bin/bash
# Writes the RTL of release 1.0.1 from git, or that of a folder, every module renamed with the prefix ref_
# Usage: reference.sh OUT [COMMIT | FOLDER]
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:?usage: reference.sh OUT [COMMIT | FOLDER]}
source=${2:-7dec15a}

fail() {
  echo "lockstep reference: $*" >&2
  exit 1
}

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# a folder of the working tree, as it stands
if [ -d "$source" ]; then
  mapfile -t files < <(find "$source" -maxdepth 1 -name '*.sv' | sort)
  [ "${#files[@]}" -gt 0 ] || fail "$source holds no *.sv"
  cp "${files[@]}" "$scratch/"
else
  command -v git > /dev/null || fail "git is not installed, the reference RTL cannot be read"
  git rev-parse --git-dir > /dev/null 2>&1 || fail "$(pwd) is not a git checkout"
  git cat-file -e "$source^{commit}" 2> /dev/null || fail "commit $source is not in the repository"

  mapfile -t files < <(git ls-tree --name-only "$source" rtl/ | grep '\.sv$')
  [ "${#files[@]}" -gt 0 ] || fail "commit $source has no rtl/*.sv"

  for file in "${files[@]}"; do
    git show "$source:$file" > "$scratch/$(basename "$file")" || fail "cannot read $file at $source"
  done
fi

# every module and package declared in the source
mapfile -t names < <(cat "$scratch"/*.sv | sed -nE 's/^[[:space:]]*(module|package)[[:space:]]+([A-Za-z_][A-Za-z0-9_]*).*/\2/p' | sort -u)
[ "${#names[@]}" -gt 0 ] || fail "no module found in the RTL of $source"
pattern=$(IFS='|'; echo "${names[*]}")

mkdir -p "$scratch/ref"
for file in "${files[@]}"; do
  name=$(basename "$file")
  sed -E "s/\\b($pattern)\\b/ref_\\1/g" "$scratch/$name" > "$scratch/ref/ref_$name"
done

# A name left over would make the simulator take one copy for both, so it is checked here.
declared=$(cat "$scratch"/ref/*.sv | sed -nE 's/^[[:space:]]*(module|package)[[:space:]]+([A-Za-z_][A-Za-z0-9_]*).*/\2/p' | sort -u)
if grep -qv '^ref_' <<< "$declared"; then
  fail "unrenamed module in the reference: $(grep -v '^ref_' <<< "$declared" | tr '\n' ' ')"
fi
if grep -hoE '\b(fmd[A-Za-z0-9_]*)[[:space:]]*(::|#|[[:space:]]u_)' "$scratch"/ref/*.sv | grep -q .; then
  fail "the reference still refers to a module or package of the current RTL"
fi

# package first, then the rest in name order; files are replaced only when they change
mkdir -p "$out"
{
  echo "$out/ref_fmd_pkg.sv"
  for file in "$scratch"/ref/*.sv; do
    [ "$(basename "$file")" = ref_fmd_pkg.sv ] || echo "$out/$(basename "$file")"
  done
} > "$scratch/files.f"

for file in "$scratch"/ref/*.sv "$scratch/files.f"; do
  cmp -s "$file" "$out/$(basename "$file")" || cp "$file" "$out/$(basename "$file")"
done
for file in "$out"/*.sv; do
  [ -e "$scratch/ref/$(basename "$file")" ] || rm -f "$file"
done
echo "lockstep reference: ${#files[@]} files of $source in $out"
