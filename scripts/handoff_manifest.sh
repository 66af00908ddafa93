#!/usr/bin/env bash
set -euo pipefail

set_folder=${HANDOFF:?HANDOFF must name the hand-off folder}
work=${HANDOFF_WORK:?HANDOFF_WORK must name the work folder}
manifest=$set_folder/MANIFEST.txt

fail() {
  echo "handoff-manifest: FAIL: $*"
  rm -f "$manifest"
  exit 1
}

commit=$(git describe --always --dirty) || fail "git describe gave no commit"
declare -A runs=([aut_limb]=${HANDOFF_LIMB_RUN:-} [aut_top]=${HANDOFF_TOP_RUN:-})
declare -A databases=([aut_limb]=${HANDOFF_LIMB_DATABASE:-} [aut_top]=${HANDOFF_TOP_DATABASE:-})

# what each file holds, by its name
describe() {
  local level=$1 name=$2
  case $name in
    aut_limb.gds) echo "- - layout of the partition with its standard cells, the 32 fakeram7_256x32 macros referenced by name and not drawn" ;;
    aut_top.gds) echo "- - layout of the block with the six partitions and its standard cells, the 192 fakeram7_256x32 macros referenced by name and not drawn" ;;
    "$level.lef") echo "- - abstract with the outline, signal pins and supply shapes, every layer of the level obstructed" ;;
    "${level}_slow.lib") echo "slow - timing model of the ports at SS, 0.63 V, 100 C, without power" ;;
    "${level}_fast.lib") echo "fast - timing model of the ports at FF, 0.77 V, 0 C, without power" ;;
    "${level}_typical.lib") echo "typical - timing model of the ports at TT, 0.7 V, 25 C, without power" ;;
    "$level.v") echo "- - final netlist without physical-only cells" ;;
    "$level.spef") echo "all - parasitics of the routed nets, from the kit's one extraction model" ;;
    "${level}_func.sdc") echo "all func constraints of the functional mode with the port references resolved, in ps and fF" ;;
    "${level}_shift.sdc") echo "all shift constraints of the scan-shift mode with the port references resolved, in ps and fF" ;;
    *) return 1 ;;
  esac
}

# each SDC must have passed its check after it was written
for level in aut_limb aut_top; do
  test -n "${runs[$level]}" || fail "no run named for $level"
  test -s "${databases[$level]}" || fail "no database ${databases[$level]} for $level"
  for mode in func shift; do
    sdc=$set_folder/$level/${level}_$mode.sdc
    log=$work/${level}_$mode.check.log
    test -s "$sdc" || fail "no $sdc"
    test -s "$log" -a "$log" -nt "$sdc" || fail "$sdc has not been checked since it was written"
    grep -q "^handoff-check: PASS $level $mode:" "$log" || fail "the check of $sdc did not pass, see $log"
  done
done

{
  echo "Hulusi-AUT hand-off set"
  echo
  echo "commit   $commit (git describe --always --dirty when the set was written)"
  echo "written  $(date -u '+%Y-%m-%d %H:%M UTC')"
  for level in aut_limb aut_top; do
    printf '%-8s run %s, database %s of %s\n' "$level" "${runs[$level]}" "${databases[$level]}" \
      "$(date -u -r "${databases[$level]}" '+%Y-%m-%d %H:%M UTC')"
  done
  echo
  echo "SDC sessions and their checks"
  for level in aut_limb aut_top; do
    for mode in func shift; do
      grep "^handoff-sdc: $level $mode:" "$work/${level}_$mode.sdc.log" || fail "no summary in $work/${level}_$mode.sdc.log"
      grep "^handoff-check: PASS $level $mode:" "$work/${level}_$mode.check.log"
    done
  done
  echo
  printf '%-28s %12s  %-64s  %-8s %-6s %s\n' file bytes sha256 corner mode contents
  for level in aut_limb aut_top; do
    count=0
    for path in "$set_folder/$level"/*; do
      name=$(basename "$path")
      description=$(describe "$level" "$name") || fail "$path is no file of the set"
      read -r corner mode contents <<< "$description"
      printf '%-28s %12d  %-64s  %-8s %-6s %s\n' "$level/$name" "$(stat -c %s "$path")" \
        "$(sha256sum "$path" | cut -d ' ' -f 1)" "$corner" "$mode" "$contents"
      count=$((count + 1))
    done
    test "$count" -eq 9 || fail "$set_folder/$level holds $count files, not 9"
  done
} > "$manifest.new"
mv "$manifest.new" "$manifest"
echo "handoff-manifest: wrote $manifest for commit $commit"
