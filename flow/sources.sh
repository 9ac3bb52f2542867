# RTL file list, packages first
# The build identity package is generated into the build folder on each call,
# and a tree whose commit cannot be found leaves it out, so the compile fails.
rtl_sources() {
  echo rtl/common/antwren_pkg.sv
  python3 scripts/gen_build_id.py "${BUILD_DIR:-build}/build_id/antwren_build_pkg.sv"
  find rtl -name '*.sv' ! -name antwren_pkg.sv | LC_ALL=C sort
}
