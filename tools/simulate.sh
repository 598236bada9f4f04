#!/bin/sh
set -u
usage="usage: simulate.sh [--gates] [--include DIR] [--random-start MODULE:SEED] --top MODULE --list FILE --log FILE [+PLUSARG ...]"
gates=0
include=""
random_start=""
top=""
list=""
log=""
while [ $# -gt 0 ]; do
  case "$1" in
    --gates) gates=1; shift ;;
    --include) include="$2"; shift 2 ;;
    --random-start) random_start="$2"; shift 2 ;;
    --top) top="$2"; shift 2 ;;
    --list) list="$2"; shift 2 ;;
    --log) log="$2"; shift 2 ;;
    +*) break ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
if [ -z "$top" ] || [ -z "$list" ] || [ -z "$log" ]; then
  echo "$usage" >&2
  exit 2
fi

threads=${SIM_THREADS:-3}
set -- -f "$list" --top "$top" --threads "$threads" --build-threads "$threads" "$@"
# Netlists run with zero-delay cell models, so the kit's specify blocks are left out.
if [ "$gates" -eq 1 ]; then
  set -- -nospecify "$@"
fi
# Every register of MODULE starts from a two-state value drawn from SEED.
if [ -n "$random_start" ]; then
  set -- "--two-state=random:${random_start#*:}" --two-state-module "${random_start%%:*}" "$@"
fi
if [ -n "$include" ]; then
  set -- "+incdir+$include" "$@"
fi
${POPPY:-poppy} sim "$@" > "$log" 2>&1
