#!/bin/sh
# ASAP7 kit copy
set -eu

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
kit_dir=$(realpath -m "${1:-build/kit/asap7}")
staging_dir=$kit_dir.new

# Copy the platform
echo "kit: copying $source_dir to $kit_dir"
rm -rf "$staging_dir"
mkdir -p "$(dirname "$kit_dir")"
cp -a "$source_dir" "$staging_dir"
chmod -R u+w "$staging_dir"

# Remove the withdrawn two-port 128x64 macro, every view of it
for file in $(find "$staging_dir" -name 'fakeregfile_128x64*'); do
    echo "kit: removing ${file#$staging_dir/}"
    rm -f "$file"
done

# Point the KLayout technology at the copy, since its paths are relative to the ORFS tree
sed -i "s|\./platforms/asap7/|$kit_dir/|g" "$staging_dir/KLayout/asap7.lyt"

# Replace the previous copy
rm -rf "$kit_dir"
mv "$staging_dir" "$kit_dir"
echo "kit: ready at $kit_dir"
