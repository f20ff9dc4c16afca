#!/bin/bash
# Four-state run of geyser_vfu in Icarus
#
# Usage: tests/xcheck/run.sh [--filelist FILE] [--replace ORIGINAL=COPY]...
#   --filelist FILE        build from the RTL files listed in FILE, one a line, instead of rtl/
#   --replace ORIGINAL=COPY  build with COPY in place of the RTL file ORIGINAL, for example a copy
#                          with a flop's reset taken out, to see the check fail
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

filelist=""
replacements=()
while [ $# -gt 0 ]; do
  case "$1" in
    --filelist)
      filelist=$2
      shift 2
      ;;
    --replace)
      replacements+=("$2")
      shift 2
      ;;
    *)
      echo "usage: $0 [--filelist FILE] [--replace ORIGINAL=COPY]..."
      exit 2
      ;;
  esac
done

# Runs on other inputs build in a folder of their own
work=build/tb/xcheck/rtl
if [ -n "$filelist" ] || [ ${#replacements[@]} -gt 0 ]; then
  work=build/tb/xcheck/other
fi
mkdir -p "$work"

# Collect the RTL, package first
if [ -n "$filelist" ]; then
  mapfile -t files < <(grep -v -e '^[[:space:]]*#' -e '^[[:space:]]*$' "$filelist")
else
  files=(rtl/common/vfu_pkg.sv)
  for file in rtl/common/*.sv rtl/models/*.sv rtl/slice/*.sv rtl/top/*.sv; do
    [ "$file" = rtl/common/vfu_pkg.sv ] || files+=("$file")
  done
fi
for replacement in "${replacements[@]}"; do
  original=${replacement%%=*}
  copy=${replacement#*=}
  found=0
  for i in "${!files[@]}"; do
    if [ "${files[$i]}" = "$original" ]; then
      files[$i]=$copy
      found=1
    fi
  done
  if [ $found = 0 ]; then
    echo "xcheck: $original is not in the file list"
    echo "XCHECK FAIL"
    exit 1
  fi
  echo "xcheck: using $copy in place of $original"
done
for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "xcheck: missing $file"
    echo "XCHECK FAIL"
    exit 1
  fi
done

# Build
echo "xcheck: building ${#files[@]} RTL files with iverilog -g2012"
if ! iverilog -g2012 -s geyser_vfu_xcheck_tb -o "$work/xcheck.vvp" "${files[@]}" tests/xcheck/geyser_vfu_xcheck_tb.sv \
    > "$work/build.log" 2>&1; then
  grep -m 20 -i error "$work/build.log"
  echo "XCHECK FAIL (the build failed, see $work/build.log)"
  exit 1
fi

# Run
echo "xcheck: running"
vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1
status=$?
grep -v -e '^VCD' -e '^\$finish' "$work/run.log"
if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' "$work/run.log"; then
  grep -q '^XCHECK FAIL' "$work/run.log" || echo "XCHECK FAIL (no verdict, see $work/run.log)"
  exit 1
fi
exit 0
