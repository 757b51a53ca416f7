#!/bin/sh
# content.sh STAMP FILE...: print STAMP, rewritten only when the names or the
# content of the files differ from the last call, so that a rule that depends
# on it runs again when its inputs change and not when only their dates do.
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
digest=$({ printf '%s\n' "$@"; for file in "$@"; do
  if [ -f "$file" ]; then sha256sum < "$file"; else echo "absent $file"; fi; done; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
fi
echo "$stamp"
