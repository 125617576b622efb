#!/bin/sh
# Builds and runs the merge datapath unit tests in Verilator, the datapath at
# MERGE_WIDTH 4 and 2. Usage: run.sh [seed]; the build goes to build/unit_merge, or to
# BUILD_DIR if set.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit_merge}
seed=${1:-1}
mkdir -p "$out"
rtl="$root/rtl/sre_pkg.sv $root/rtl/sre_fp32_add.sv $root/rtl/sre_merge.sv $root/rtl/sre_merge_add.sv $root/rtl/sre_out_pack.sv"
common="$here/merge_model_pkg.sv $here/fp32_ref.c"
opts="--binary --timing --assert -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style"

# build NAME TOP FILES..
build() {
  name=$1
  top=$2
  shift 2
  verilator $opts --top-module "$top" -Mdir "$out/obj_$name" "$@" -o "$top" > "$out/$name.build.log" 2>&1 \
    || { tail -20 "$out/$name.build.log"; exit 1; }
}

build tb_merge_model tb_merge_model $common "$here/tb_merge_model.sv"
build tb_fp32_add tb_fp32_add $root/rtl/sre_fp32_add.sv $common "$here/tb_fp32_add.sv"
for width in 4 2; do
  build tb_merge_path_w$width tb_merge_path -GMERGE_WIDTH=$width $rtl $common "$here/tb_merge_path.sv"
done

"$out/obj_tb_merge_model/tb_merge_model" +seed=$seed
"$out/obj_tb_fp32_add/tb_fp32_add" +seed=$seed
for width in 4 2; do
  "$out/obj_tb_merge_path_w$width/tb_merge_path" +seed=$seed +mode=random
  "$out/obj_tb_merge_path_w$width/tb_merge_path" +seed=$seed +mode=cut
  "$out/obj_tb_merge_path_w$width/tb_merge_path" +seed=$seed +mode=rate
  "$out/obj_tb_merge_path_w$width/tb_merge_path" +seed=$seed +mode=flush
done
