#!/bin/bash
# Compare two route inputs by cells, places and hold-buffer names
first=$1
second=$2

# Compare cells other than the hold buffers of the stage
for dump in $first $second; do
  awk '$1 !~ /^eco_hold_/ {print $1, $3, $4, $5, $6, $7}' $dump.cells | sort > $dump.other
  awk '$1 ~ /^eco_hold_/ {print $3, $4, $5, $6, $7}' $dump.cells | sort > $dump.holdplaces
  grep "^eco_hold_net" $dump.nets | awk '{print $3, $4}' | sort > $dump.holdmap
  awk '{print $1, $2}' $dump.cells | sort > $dump.ids
done
echo "placed: other cells differing in name, master or place: $(comm -3 $first.other $second.other | wc -l)"
echo "placed: hold-buffer places differing: $(comm -3 $first.holdplaces $second.holdplaces | wc -l) of $(wc -l < $first.holdplaces)"
echo "placed: hold-buffer name to load pin pairs differing: $(comm -3 $first.holdmap $second.holdmap | wc -l)"

# Compare the nets by their sorted pin lists, ignoring names
awk '{$1=""; $2=""; print}' $first.nets | sed 's/eco_hold_[0-9]*/eco_hold/g' | sort > $first.pinsets
awk '{$1=""; $2=""; print}' $second.nets | sed 's/eco_hold_[0-9]*/eco_hold/g' | sort > $second.pinsets
echo "placed: nets differing by pins with hold-buffer names masked: $(comm -3 $first.pinsets $second.pinsets | wc -l)"
