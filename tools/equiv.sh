#!/bin/sh
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# real folder with its inputs one folder below. Only its exit code 0 passes.
set -eu

top=$1
netlist=$2
stages=$3
work=$(realpath -m "$4")
shift 4
platform=$FLOW_HOME/platforms/asap7
here=$(dirname "$(realpath "$0")")

rm -rf "$work"
mkdir -p "$work/in"

# libraries, in the order of synthesis
libraries=""
for flavour in LVT RVT SLVT; do
    libraries="$libraries $(ls "$platform"/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*)"
done
for macro in $EQUIV_MACROS; do
    libraries="$libraries $platform/lib/NLDM/$macro.lib"
done

# reference and netlist without the scan outputs, which the RTL ties low
lib_flags=""
for library in $libraries; do
    lib_flags="$lib_flags --lib $library"
done
if ! gatesyn ref --top "$top" $lib_flags --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" \
    > "$work/ref.log" 2>&1; then
    tail -n 20 "$work/ref.log"
    exit 1
fi
python3 "$here/drop_ports.py" "$netlist" "$work/in/netlist.v" scan_out
if [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
fi

# job
quoted=$(for library in $libraries; do printf "'%s', " "$library"; done)
sed -e "s|@TOP@|$top|g" -e "s|@LIBRARIES@|${quoted%, }|" -e "s|@THREADS@|${EQUIV_THREADS:-4}|" "$here/equiv.yaml" > "$work/job.yaml"
if [ ! -d "$work/in/stages" ]; then
    sed -i '/^hints:/d' "$work/job.yaml"
fi

cd "$work"
eqcheck --config job.yaml > eqcheck.out 2>&1 && status=0 || status=$?
tail -n 5 eqcheck.out
exit $status
