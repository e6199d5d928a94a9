#include "check.h"
#include "core/timing.h"

using namespace lihir;

int main() {
  std::string folder = check::scratch("core_charges");
  std::string path = folder + "/antenna.charges";
  check::writeText(path, "#lihir charges 1\n# written by lihir-engine antenna\ncharge\tndiode\t3.2500\n"
                         "charge\tnback\t1.7500\ncharge\tnjump\t0.5000\ncharge\tnvia\t2.0000\n");

  // AS WRITTEN
  std::map<std::string, double> written = readCharges({path});
  CHECK(written.size() == 4, "the planner's file charges four nets (" + std::to_string(written.size()) + ")");

  // RETURNED BY THE DRIVER
  // nback has no record left and nvia only a via swap, so both charges are returned.
  std::string script = folder + "/keep.tcl";
  check::writeText(script,
                   "set home [lindex $argv 0]\n"
                   "source $home/driver/config.tcl\n"
                   "source $home/driver/revert.tcl\n"
                   "lihir::keep_charges [lindex $argv 1] [list \\\n"
                   "    [list diode [list ndiode 0000000000000001 ug A sg13g2_antennanp lihir_antenna_1_0 276.480 0.000 "
                   "N fa1 sg13g2_inv_1 280.630,1.520,280.945,1.850] 1] \\\n"
                   "    [list jump [list njump 0000000000000002 uj A Metal3 Metal5 100.800,7.200,136.800,11.340 - -] 1] \\\n"
                   "    [list via [list nvia 0000000000000003 Via1 72.000 5.000 Via1_XX Via1_DC1B -] 1]]\n");
  int status = check::run("tclsh " + script + " " + check::sourceDir() + " " + path + " > " + folder +
                          "/keep.log 2>&1");
  CHECK(status == 0, "the driver rewrites the charges, see " + folder + "/keep.log");
  std::string text = check::readText(path);
  CHECK(text.find("# returned\tnback\t1.7500\n") != std::string::npos &&
            text.find("# returned\tnvia\t2.0000\n") != std::string::npos,
        "the rewritten file names the returned charges");

  // READ AGAIN
  std::map<std::string, double> kept;
  std::string error;
  try {
    kept = readCharges({path});
  } catch (const std::exception& thrown) {
    error = thrown.what();
  }
  CHECK(error.empty(), "the reader takes the rewritten file [" + error + "]");
  CHECK(kept.size() == 2 && kept.count("ndiode") && kept.count("njump"), "only the diode and jump nets are charged");
  CHECK_NEAR(kept.count("ndiode") ? kept["ndiode"] : -1, 3.25, 1e-9, "ndiode keeps its charge");
  CHECK_NEAR(kept.count("njump") ? kept["njump"] : -1, 0.5, 1e-9, "njump keeps its charge");
  CHECK(!kept.count("nback") && !kept.count("nvia"), "the returned nets draw nothing");
  return check::finish();
}
