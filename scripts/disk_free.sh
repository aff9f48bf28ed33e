#!/usr/bin/env bash
# Free space in a folder against what a run needs: disk_free.sh FOLDER GB.
# CI runs it first, so that a full disk fails in a second with its cause
# rather than midway through a flow or a sign-off run.
set -euo pipefail
folder=$1
need_gb=$2
free_kb=$(df -Pk "$folder" | awk 'NR == 2 { print $4 }')
case $free_kb in
    ''|*[!0-9]*) echo "disk_free: FAIL could not read the free space of $folder"; exit 1 ;;
esac
free_gb=$((free_kb / 1048576))
if [ "$free_kb" -lt $((need_gb * 1048576)) ]; then
    echo "disk_free: FAIL $free_gb GB free in $folder, the run needs $need_gb GB"
    exit 1
fi
echo "disk_free: $free_gb GB free in $folder, the run needs $need_gb GB"
