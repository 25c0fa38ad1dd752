#!/bin/sh
# usage: scripts/listed.sh KEY COMMAND...
# runs one of the project's own checks; a failure passes only when signoff/pending lists KEY, and is
# printed as pending with the row's reason
key=$1
shift
if [ -z "$key" ] || [ $# -eq 0 ]; then
  echo "listed: usage: scripts/listed.sh KEY COMMAND..."
  exit 2
fi
"$@"
status=$?
if [ $status -eq 0 ]; then
  exit 0
fi
row=$(grep -E "^$key[[:space:]]" signoff/pending 2>/dev/null)
if [ -n "$row" ]; then
  echo "pending  $row"
  exit 0
fi
echo "FAIL  $key: exit $status, and signoff/pending does not list it"
exit $status
