#!/bin/bash
set -euo pipefail

work=${1:?usage: runs/r24_fill_probe.sh WORK_DIR}
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$(dirname "$0")/.."
corners="slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C"
variants="clean density fill fill_net ground"

# LAYOUTS
start=$SECONDS
if ! PROBE_DIR=$work/layouts openroad -no_splash -no_init -threads 4 -exit runs/r24_fill_probe.tcl \
    > "$work/layouts.log" 2>&1; then
  tail -20 "$work/layouts.log"
  echo "fill probe: the layout script failed, see $work/layouts.log" >&2
  exit 1
fi
grep -E '^(probe segment|density|fill):' "$work/layouts.log"
echo "layouts: $((SECONDS - start)) s"

# EXTRACTION
for variant in $variants; do
  start=$SECONDS
  if ! signoff run signoff/redwing_nufft.toml -j 4 --only parasitics -D results="$work/layouts/$variant" \
      --out "$work/signoff_$variant" > "$work/signoff_$variant.log" 2>&1; then
    cat "$work/signoff_$variant.log"
    echo "fill probe: sign-off failed on $variant" >&2
    exit 1
  fi
  grep -E '^(PASS|FAIL|ERROR) +parasitics' "$work/signoff_$variant.log"
  echo "$variant: sign-off $((SECONDS - start)) s"
  for corner in $corners; do
    if [ ! -s "$work/signoff_$variant/parasitics/$corner.spef" ]; then
      echo "fill probe: no $corner SPEF for $variant" >&2
      exit 1
    fi
  done
done

# SUMMARY PER SPEF
# Capacitances are printed in fF, scaled by the file's C_UNIT, which sign-off sets per corner.
summarize() {
  awk -v net=probe_net '
    /^\*C_UNIT/ { scale = $2 * ($3 == "PF" ? 1000 : ($3 == "FF" ? 1 : 0)) }
    /^\*NAME_MAP/ { in_map = 1; next }
    in_map && /^\*[0-9]+ / { name[$1] = $2; if ($2 == net) id = $1; if ($2 ~ /fill/) fill_names++; next }
    /^\*D_NET/ { nets++; total += $3; current = ($2 == id); if (current) probe_total = $3; section = ""; next }
    /^\*(CONN|CAP|RES|END)/ { section = $1; next }
    section == "*CAP" && NF == 4 {
      couplings++
      if (current) probe_couplings++
      if ($2 ~ /fill/ || $3 ~ /fill/) fill_nodes++
    }
    END {
      if (scale == 0 || id == "" || probe_total == "") exit 1
      printf "%.4f %d %d %.4f %d %d %d\n", probe_total * scale, probe_couplings, nets, total * scale, couplings,
        fill_names, fill_nodes
    }' "$1"
}

rm -f "$work/summary.new"
printf '%-9s %-16s %12s %9s %6s %12s %9s %10s %10s\n' variant corner probe_fF couplings nets all_nets_fF \
  all_cc fill_names fill_nodes
for variant in $variants; do
  for corner in $corners; do
    if ! line=$(summarize "$work/signoff_$variant/parasitics/$corner.spef"); then
      echo "fill probe: probe_net or C_UNIT not found in $variant $corner SPEF" >&2
      exit 1
    fi
    printf '%-9s %-16s %12s %9s %6s %12s %9s %10s %10s\n' "$variant" "$corner" $line
    echo "$variant $corner $line" >> "$work/summary.new"
  done
done
mv "$work/summary.new" "$work/summary.txt"

# TRACES
# The extraction input must hold the fill, or the runs below compare nothing.
for variant in density fill; do
  fills=$(awk '/^FILLS/ { print $2 }' "$work/signoff_$variant/layout/final.def")
  mentions=$(cat "$work/signoff_$variant"/layout/*.log "$work/signoff_$variant"/parasitics/*.log \
    "$work/signoff_$variant/report.json" | sed "s#$work/signoff_$variant##g" | grep -ci fill || true)
  echo "$variant: ${fills:-0} fill shapes in sign-off's final.def, $mentions lines naming fill in its logs and report"
  if [ "${fills:-0}" -eq 0 ]; then
    echo "fill probe: sign-off's layout for $variant lost the fill" >&2
    exit 1
  fi
done

# VERDICT
# The VSS copy must raise the probe net's capacitance, or the probe cannot tell fill from nothing.
# SPEFs are compared with the name map resolved, because fill_net shifts the indices of every name after it.
body() {
  awk '
    /^\*DATE/ { next }
    /^\*NAME_MAP/ { in_map = 1; next }
    in_map && /^\*[0-9]+ / { name[$1] = $2; next }
    { in_map = 0 }
    {
      for (field = 1; field <= NF; field++) {
        if (match($field, /^\*[0-9]+/) && (substr($field, 1, RLENGTH) in name)) {
          $field = name[substr($field, 1, RLENGTH)] substr($field, RLENGTH + 1)
        }
      }
      print
    }' "$1"
}
probe_cap() {
  awk -v variant="$1" -v corner="$2" '$1 == variant && $2 == corner { print $3 }' "$work/summary.txt"
}
for corner in $corners; do
  clean=$(probe_cap clean "$corner")
  ground=$(probe_cap ground "$corner")
  if ! awk -v clean="$clean" -v ground="$ground" 'BEGIN { exit !(ground > 1.05 * clean) }'; then
    echo "fill probe: inconclusive, VSS bars move probe_net only from $clean to $ground fF at $corner" >&2
    exit 2
  fi
done
counted=0
for variant in density fill fill_net; do
  same=0
  for corner in $corners; do
    if cmp -s <(body "$work/signoff_clean/parasitics/$corner.spef") \
        <(body "$work/signoff_$variant/parasitics/$corner.spef"); then
      same=$((same + 1))
    fi
  done
  corner=slow_1p08V_125C
  echo "$variant: $same of 3 SPEFs equal to clean apart from the date; probe_net at $corner" \
    "$(probe_cap clean $corner) fF clean, $(probe_cap "$variant" $corner) fF with fill," \
    "$(probe_cap ground $corner) fF with the bars on VSS"
  if [ "$variant" != fill_net ] && [ $same -ne 3 ]; then
    counted=1
  fi
done
if [ $counted -eq 1 ]; then
  echo "fill probe: sign-off's extraction counts dbFill shapes"
else
  echo "fill probe: sign-off's extraction ignores dbFill shapes"
fi
