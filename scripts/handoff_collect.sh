#!/bin/sh
# Hand-off collection
# Words: build folder, hand-off folder, partition sign-off folder, top sign-off folder.
# A missing source is reported and left out; the read-back that follows fails on it.
build=$1
handoff=$2
signoff_rfi_band=$3
signoff_moraine=$4
missing=0

take() {
    if [ -f "$1" ]; then
        cp "$1" "$2"
    else
        echo "hand-off: missing $1"
        missing=$((missing + 1))
    fi
}

# Start from an empty folder
rm -rf "$handoff"
mkdir -p "$handoff/gds" "$handoff/lef" "$handoff/lib" "$handoff/netlist" "$handoff/spef" "$handoff/sdc" \
    "$handoff/budgets" "$handoff/ir_em/rfi_band" "$handoff/ir_em/moraine"

# Copy the merged stream, abstracts, timing views and netlists
echo "hand-off: stream, abstracts, timing views and netlists from $build"
take "$build/moraine/final.gds" "$handoff/gds/moraine.gds"
take "$build/rfi_band/rfi_band.lef" "$handoff/lef/rfi_band.lef"
take "$build/moraine/views/moraine.lef" "$handoff/lef/moraine.lef"
for corner in slow typ fast; do
    take "$build/rfi_band/rfi_band_$corner.lib" "$handoff/lib/rfi_band_$corner.lib"
    take "$build/moraine/views/moraine_$corner.lib" "$handoff/lib/moraine_$corner.lib"
done
take "$build/rfi_band/final.v" "$handoff/netlist/rfi_band.v"
take "$build/moraine/final.v" "$handoff/netlist/moraine.v"

# Copy sign-off's parasitics and the constraints as it read them, per mode and corner
for level in rfi_band moraine; do
    if [ "$level" = rfi_band ]; then
        from=$signoff_rfi_band
    else
        from=$signoff_moraine
    fi
    echo "hand-off: parasitics, constraints and grid reports of $level from $from"
    for corner in slow typ fast; do
        case $corner in
            slow) name=slow_1p08V_125C ;;
            typ) name=typ_1p20V_25C ;;
            fast) name=fast_1p32V_m40C ;;
        esac
        take "$from/parasitics/$name.spef" "$handoff/spef/${level}_$corner.spef"
        for mode in func shift bist; do
            take "$from/timing/$mode/$name/effective.sdc" "$handoff/sdc/${level}_${mode}_$corner.sdc"
        done
    done

    # Copy the grid's drop and current reports
    for net in VDD VSS; do
        take "$from/ir/$net.log" "$handoff/ir_em/$level/$net.log"
        take "$from/ir/$net.voltage.csv" "$handoff/ir_em/$level/$net.voltage.csv"
        take "$from/ir/$net.current.csv" "$handoff/ir_em/$level/$net.current.csv"
    done
done

echo "hand-off: $missing files missing"
