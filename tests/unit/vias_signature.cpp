#include <filesystem>
#include <set>
#include <sstream>

#include "check.h"
#include "core/changes.h"
#include "core/model.h"

using namespace lihir;

namespace {

std::string blockDef() {
  std::istringstream lines(check::readText(check::sourceDir() + "/build/crcsum/READY"));
  std::string key, value;
  while (lines >> key >> value)
    if (key == "route_def") return value;
  return "";
}

// Runs the via planner on a DEF and compares the signature of each via record with the core's signature of its net.
// Returns the nets of the via records.
std::set<std::string> checkSignatures(const std::string& name, const std::string& def, const std::string& folder) {
  std::string lefs = " --lef " + check::platformLef("sg13g2_tech.lef") + " --lef " + check::platformLef("sg13g2_stdcell.lef");
  int status = check::run(check::engine() + " vias" + lefs + " --def " + def + " --threads 4 --patch-def " + folder +
                          "/patched.def --changes " + folder + "/changes.txt --unfixed " + folder + "/unfixed.tsv > " +
                          folder + "/log 2>&1");
  CHECK(status == 0, name + ": the via planner runs (exit status " + std::to_string(status) + ")");
  std::set<std::string> nets;
  if (status != 0) return nets;

  Technology tech;
  Design design;
  readLef(check::platformLef("sg13g2_tech.lef"), tech);
  readLef(check::platformLef("sg13g2_stdcell.lef"), tech);
  readDef(def, tech, design);
  NetSignatures signatures = computeSignatures(tech, design);

  ChangeList changes = readChanges(folder + "/changes.txt");
  int records = 0, matching = 0;
  std::string first;
  for (const ChangeRecord& change : changes.records) {
    if (change.kind != ChangeKind::Via) continue;
    ++records;
    nets.insert(change.net);
    int net = design.net(change.net);
    if (net >= 0 && change.signature == signatures.byNet[size_t(net)]) {
      ++matching;
    } else if (first.empty()) {
      first = change.net + " is signed " + change.signature + ", the core gives " +
              (net >= 0 ? signatures.byNet[size_t(net)] : std::string("no net"));
    }
  }
  CHECK(records > 0, name + ": the planner writes " + std::to_string(records) + " via records");
  CHECK(records > 0 && matching == records, name + ": " + std::to_string(matching) + " of " + std::to_string(records) +
                                                " via records carry the core's signature of their net" +
                                                (first.empty() ? "" : " (" + first + ")"));
  return nets;
}

}  // namespace

int main() {
  // GENERATED INVERTER AND ANTENNA CELL
  // Net a runs from src into the generated inverter _12_, net y from _12_ to dst and the diode ANTENNA_1. The anchor
  // of _12_ on each net is the pin beyond its other side, and the diode is no part of either signature.
  std::string folder = check::scratch("vias_signature");
  std::set<std::string> nets = checkSignatures("signature.def", check::caseFile("unit_vias/signature.def"), folder);
  CHECK((nets == std::set<std::string>{"a", "y"}), "signature.def: both nets around _12_ get a via record");

  // TEST BLOCK
  std::string routed = blockDef();
  CHECK(!routed.empty() && std::filesystem::exists(routed), "the routed test block's DEF is there");
  if (!routed.empty() && std::filesystem::exists(routed))
    checkSignatures("crcsum", routed, check::scratch("vias_signature_block"));
  return check::finish();
}
