# Sourced by the test scripts: replaces files of the rtl array (absolute paths
# under $root) as given by -s options. A .patch replacement is applied to a
# copy of the file in the build folder, and a patch that no longer applies
# stops the run.
swap_rtl() {
  local script="$1" build="$2"
  shift 2
  local swap target replacement index found copy
  for swap in "$@"; do
    target="${swap%%=*}"
    replacement="$root/${swap#*=}"
    [ -f "$replacement" ] || { echo "$script: missing $replacement" >&2; exit 1; }
    if [[ "$replacement" == *.patch ]]; then
      mkdir -p "$build/faulty"
      copy="$build/faulty/$(basename "$target")"
      cp "$root/$target" "$copy"
      patch --quiet --no-backup-if-mismatch --reject-file=- "$copy" "$replacement" \
        || { echo "$script: $replacement does not apply to $target" >&2; exit 1; }
      replacement="$copy"
    fi
    found=0
    for index in "${!rtl[@]}"; do
      if [ "${rtl[$index]}" = "$root/$target" ]; then
        rtl[$index]="$replacement"
        found=1
      fi
    done
    [ "$found" -eq 1 ] || { echo "$script: $target is not in design.json" >&2; exit 1; }
  done
}
