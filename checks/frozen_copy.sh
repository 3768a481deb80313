#!/usr/bin/env bash
# Revision B top against the base top
set -uo pipefail

base=${BASE_TOP:-build/record_parser}
revision=${REVISION_TOP:-build/revision_b/record_parser}
status=0

# Compare each routed file byte for byte
for file in 6_final.odb 6_final.def 6_final.v 6_final.spef; do
  if [ ! -f "$base/$file" ] || [ ! -f "$revision/$file" ]; then
    echo "frozen_copy: $file missing in $base or $revision"
    status=1
  elif cmp -s "$base/$file" "$revision/$file"; then
    echo "frozen_copy: $file equal to the base top's"
  else
    echo "frozen_copy: $file differs from the base top's"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "frozen_copy: PASS"
else
  echo "frozen_copy: FAIL"
fi
exit $status
