#!/usr/bin/env bash
# usage: scripts/stage_key.sh [--check KEY_FILE] INPUT...
set -euo pipefail

check=
if [ "${1:-}" = --check ]; then
  check=${2:?key file}
  shift 2
fi

# project files are named as given, relative to the project root, and files outside it (the key of the
# stage before) by name alone, so that both the checkout and the build folder can move
key() {
  local input digest
  for input; do
    case $input in
      *=*) echo "$input" ;;
      /*)
        digest=$(sha256sum < "$input") || return 1
        echo "${digest%% *}  ${input##*/}"
        ;;
      *) sha256sum "$input" || return 1 ;;
    esac
  done
}

if [ -z "$check" ]; then
  key "$@"
  exit
fi

# a key that cannot be read or made counts as changed
if [ -f "$check" ] && now=$(key "$@" 2>/dev/null) && [ "$now" = "$(cat "$check")" ]; then
  echo current
fi
