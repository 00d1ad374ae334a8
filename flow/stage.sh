#!/usr/bin/env bash
# Content-keyed stage runner
#
# stage.sh STAMP INPUT... -- COMMAND...
#
# An INPUT is a file, whose path and content enter the key, or a literal
# "=name=value", whose text enters it. The command runs only when the key
# differs from the one in STAMP, and the key is stored only after it succeeds.
set -euo pipefail

stamp=$1
shift
inputs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
    inputs+=("$1")
    shift
done
[[ $# -gt 0 ]] || { echo "stage.sh: no command after --" >&2; exit 2; }
shift

key=$(
    for input in "${inputs[@]}"; do
        if [[ $input == =* ]]; then
            printf 'literal %s\n' "${input#=}"
        elif [[ -f $input ]]; then
            printf 'file %s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
        else
            echo "stage.sh: missing input $input" >&2
            exit 2
        fi
    done | sha256sum | cut -d' ' -f1
)

name=$(basename "$stamp" .key)
if [[ -f $stamp && $(cat "$stamp") == "$key" ]]; then
    echo "[$name] up to date (key ${key:0:12})"
    exit 0
fi

echo "[$name] running (key ${key:0:12})"
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
start=$(date +%s)
"$@"
echo "$key" > "$stamp"
echo "[$name] done in $(( $(date +%s) - start )) s"
