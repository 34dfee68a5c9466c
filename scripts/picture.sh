#!/usr/bin/env bash
# Small layout picture of a database: picture.sh ODB PNG
set -euo pipefail
cd "$(dirname "$0")/.."
[ $# -eq 2 ] || { echo "usage: picture.sh ODB PNG"; exit 1; }
[ -f "$1" ] || { echo "picture: no database $1"; exit 1; }
command -v convert >/dev/null || { echo "picture: ImageMagick convert is missing"; exit 1; }

# The tool draws no cell smaller than a pixel, so the picture is drawn large and then scaled down.
large=$(mktemp --suffix=.png)
trap 'rm -f "$large"' EXIT
ODB_FILE=$1 PNG_FILE=$large QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/picture.tcl >/dev/null
convert "$large" -resize 720x -colors 32 "$2"
echo "picture: $2"
