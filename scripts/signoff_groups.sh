#!/usr/bin/env bash
# usage: scripts/signoff_groups.sh LOG_DIR JOBS 'ARGS' AT_ONCE:'CONFIG ...' ...
#
# Runs the sign-off configurations group by group: a group starts when the
# one before it has ended, and at most AT_ONCE of its configurations run
# at once, each with JOBS threads and the extra ARGS, its log in
# LOG_DIR/signoff_CONFIG.log. Prints each configuration's last line and
# exits 1 unless every one ends in SIGNOFF PASS.
set -u
cd "$(dirname "$0")/.."
log_dir=${1:?log folder}
jobs=${2:?threads of each run}
args=${3-}
shift 3
status=0
for group in "$@"; do
  at_once=${group%%:*}
  configs=${group#*:}
  case "$at_once" in ''|*[!0-9]*) echo "signoff_groups: bad group '$group'"; exit 2 ;; esac
  [ -n "${configs// }" ] || continue
  printf '%s\n' $configs | xargs -P "$at_once" -I{} \
    sh -c "signoff run signoff/{}.toml -j $jobs $args > $log_dir/signoff_{}.log 2>&1"
  for config in $configs; do
    verdict=$(tail -1 "$log_dir/signoff_$config.log" 2>/dev/null)
    echo "$config: $verdict"
    case "$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac
  done
done
exit $status
