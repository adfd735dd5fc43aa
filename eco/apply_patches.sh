#!/usr/bin/env bash
# ============================================================================
# apply_patches.sh  Patched RTL and bench copies for the ECO level
# ============================================================================

set -euo pipefail

cd "$(dirname "$0")/.."
SRC="${ECO_SRC:-build/eolienne_eco/src}"

rm -rf "$SRC"
mkdir -p "$SRC"
cp -r rtl tb "$SRC/"

# A patch that does not apply whole stops here, so no half-patched copy is
# ever built or simulated.
for part in rtl tb; do
    patch -d "$SRC" -p1 --batch --forward --no-backup-if-mismatch < "eco/$part.patch"
done

echo "ECO sources in $SRC"
