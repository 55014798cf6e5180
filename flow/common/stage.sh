#!/usr/bin/env bash
# Run a flow stage again only when the content of its inputs has changed
#
#   stage.sh --name NAME --stamp FILE [--output FILE]... [--input FILE]... -- COMMAND...
#
# The digest covers each input's path (relative to the project root) and content, and the
# STAGE_SETTINGS string. A stage's stamp holds its digest, so a later stage that lists the
# stamp as an input runs again whenever this one did. Dates play no part, since a checkout is
# laid anew with fresh dates while build/ is kept.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
name=""
stamp=""
outputs=()
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
    case $1 in
        --name)   name=$2; shift 2 ;;
        --stamp)  stamp=$2; shift 2 ;;
        --output) outputs+=("$2"); shift 2 ;;
        --input)  inputs+=("$2"); shift 2 ;;
        *) echo "stage.sh: unknown option $1" >&2; exit 2 ;;
    esac
done
if [[ $# -lt 2 || -z $name || -z $stamp ]]; then
    echo "stage.sh: needs --name, --stamp and a command after --" >&2
    exit 2
fi
shift

# An input that is missing fails the stage rather than hashing to some value
for input in "${inputs[@]}"; do
    if [[ ! -f $input ]]; then
        echo "stage.sh: $name: input $input is missing" >&2
        exit 1
    fi
done
digest=$(
    for input in "${inputs[@]}"; do
        path=$(realpath -s --relative-to="$root" "$input")
        printf '%s %s\n' "$path" "$(sha256sum < "$input" | cut -d' ' -f1)"
    done | sort
    printf 'settings %s\n' "${STAGE_SETTINGS:-}"
)
digest=$(printf '%s\n' "$digest" | sha256sum | cut -d' ' -f1)

current=yes
[[ -f $stamp && $(cat "$stamp") == "$digest" ]] || current=no
for output in "${outputs[@]}"; do
    [[ -f $output ]] || current=no
done
if [[ $current == yes ]]; then
    echo "$name: up to date ($digest)"
    exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
start=$(date +%s)
"$@"
for output in "${outputs[@]}"; do
    if [[ ! -f $output ]]; then
        echo "stage.sh: $name: the command left no $output" >&2
        exit 1
    fi
done
seconds=$(( $(date +%s) - start ))
echo "$digest" > "$stamp"
printf '%s %s %d s\n' "$(date -u +%FT%TZ)" "$name" "$seconds" >> "$(dirname "$stamp")/times.txt"
echo "$name: done in $seconds s"
