#!/usr/bin/env bash
# ============================================================================
# install_deps.sh    System packages that the build and checks use
# ============================================================================
set -euo pipefail

# Debian packages, by the command each provides
declare -A packages=(
  [make]=make
  [python3]=python3
  [md5sum]=coreutils
  [cmp]=diffutils
  [awk]=gawk
  [sed]=sed
  [git]=git
  [patch]=patch
)

missing=()
for command in "${!packages[@]}"; do
  command -v "$command" > /dev/null || missing+=("${packages[$command]}")
done

if [ ${#missing[@]} -gt 0 ]; then
  export DEBIAN_FRONTEND=noninteractive
  apt-get update -q
  apt-get install -y -q "${missing[@]}"
fi

# The open tools and the sign-off command come with the machine image; the
# tools named in tools/ are checked by the steps that run them.
# A missing one stops here rather than in the middle of a check.
for command in signoff verilator openroad klayout; do
  command -v "$command" > /dev/null || { echo "missing tool: $command"; exit 1; }
done
echo "dependencies present"
