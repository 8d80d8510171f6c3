#!/usr/bin/env bash
# ============================================================
# plant.sh  Damage a database of a sign-off copy in place
# ============================================================
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: tests/faults/plant.sh DATABASE SCRIPT [NAME=VALUE ...]"
    exit 2
fi
database=$1
script=$2
shift 2

# A fault's copy holds its build in real folders, while a checkout reaches
# its build through a link. A database behind a link is refused, so that a
# fault is never planted in a real build.
real=$(realpath -e "$database")
case "$real" in
    "$(pwd -P)"/*) ;;
    *)
        echo "FAIL  $database lies outside this folder ($real), so it is not damaged"
        exit 1
        ;;
esac

env "$@" ODB_FILE="$database" BAD_FILE="$database" \
    openroad -no_init -no_splash -threads 2 -exit "$script"
