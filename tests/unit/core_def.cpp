#include <algorithm>

#include "check.h"
#include "core/model.h"

using namespace lihir;

namespace {

struct Loaded {
  Technology tech;
  Design design;
};

void load(const std::string& def, Loaded& loaded) {
  readLef(check::platformLef("sg13g2_tech.lef"), loaded.tech);
  readLef(check::platformLef("sg13g2_stdcell.lef"), loaded.tech);
  readDef(def, loaded.tech, loaded.design);
}

std::string replaceOnce(std::string text, const std::string& from, const std::string& to) {
  size_t at = text.find(from);
  if (at == std::string::npos || text.find(from, at + 1) != std::string::npos) return "";
  return text.replace(at, from.size(), to);
}

bool hasPin(const Design& design, const std::string& net, const std::string& component, const std::string& pin) {
  int index = design.net(net);
  if (index < 0) return false;
  for (const NetPin& term : design.nets[size_t(index)].pins)
    if (term.component >= 0 && design.components[size_t(term.component)].name == component && term.pin == pin) return true;
  return false;
}

}  // namespace

int main() {
  std::string source = check::caseFile("unit_core/block.def");
  std::string folder = check::scratch("core_def");
  std::string original = check::readText(source);
  Loaded base;
  load(source, base);

  // READER
  CHECK(base.design.name == "unit_core", "design name");
  CHECK(base.design.components.size() == 8, "eight components");
  CHECK(base.design.dieArea == (Rect{0, 0, 20160, 11340}), "die area");
  CHECK(base.design.rows.size() == 3, "three rows");
  int n1 = base.design.net("n1");
  CHECK(n1 >= 0 && base.design.nets[size_t(n1)].vias.size() == 4, "n1 has four vias");
  CHECK(base.design.net("VDD") >= 0 && base.design.nets[size_t(base.design.net("VDD"))].special, "VDD is special");
  CHECK(base.design.nets[size_t(base.design.net("clk"))].use == NetUse::Clock, "clk has USE CLOCK");

  // ROUND TRIP
  std::string copy = folder + "/round_trip.def";
  writePatchedDef(base.design, base.tech, Patch{}, copy);
  CHECK(check::readText(copy) == original, "an empty patch writes the DEF back byte for byte");

  std::string blockReady = check::sourceDir() + "/build/crcsum/READY";
  std::string blockDef;
  for (std::istringstream lines(check::readText(blockReady)); lines;) {
    std::string key, value;
    lines >> key >> value;
    if (key == "final_def") blockDef = value;
  }
  CHECK(!blockDef.empty() && std::filesystem::exists(blockDef), "the routed test block's final DEF is there for the round trip");
  if (!blockDef.empty() && std::filesystem::exists(blockDef)) {
    Loaded block;
    load(blockDef, block);
    CHECK(!block.design.fills.empty(), "the final DEF holds the flow's fill");
    writePatchedDef(block.design, block.tech, Patch{}, folder + "/crcsum.def");
    CHECK(check::readText(folder + "/crcsum.def") == check::readText(blockDef),
          "the test block's final DEF written back byte for byte");
  }

  // VIA SWAP AT AN EXACT POINT
  Patch swap;
  swap.viaSwaps.push_back({"n1", {5270, 1685}, "Via1_XX", "Via1_DC1B"});
  std::string swapped = folder + "/swap.def";
  writePatchedDef(base.design, base.tech, swap, swapped);
  std::string expected = replaceOnce(original, "( 5270 1685 ) Via1_XX", "( 5270 1685 ) Via1_DC1B");
  CHECK(!expected.empty() && check::readText(swapped) == expected, "the swap changes exactly the via at (5270 1685)");

  Patch nowhere;
  nowhere.viaSwaps.push_back({"n1", {5271, 1685}, "Via1_XX", "Via1_DC1B"});
  std::string missing = folder + "/swap_nowhere.def";
  check::throws([&] { writePatchedDef(base.design, base.tech, nowhere, missing); },
                "a swap that matches no via is refused", {"n1"}, HERE);
  CHECK(!std::filesystem::exists(missing), "and nothing is written");

  Patch twice;
  twice.viaSwaps.push_back({"n3", {10000, 9000}, "Via1_XX", "Via1_DC1B"});
  std::string ambiguous = folder + "/swap_twice.def";
  check::throws([&] { writePatchedDef(base.design, base.tech, twice, ambiguous); },
                "a swap that matches two vias is refused", {"n3"}, HERE);
  CHECK(!std::filesystem::exists(ambiguous), "and nothing is written");

  Patch wrongName;
  wrongName.viaSwaps.push_back({"n1", {5270, 1685}, "Via1_YY", "Via1_DC1B"});
  check::throws([&] { writePatchedDef(base.design, base.tech, wrongName, folder + "/swap_name.def"); },
                "a swap whose old via is not the one drawn there is refused", {}, HERE);

  // FILLER OUT, DIODE IN
  // sg13g2_antennanp is 1.44 um wide, so it takes the place of f1 (0.48) and f2 (0.96) at 2880.
  Patch diode;
  diode.removedComponents = {"f1", "f2"};
  diode.addedComponents.push_back({"ANTENNA_n1", "sg13g2_antennanp", {2880, 0}, Orient::N, {{"A", "n1"}}});
  std::string diodeDef = folder + "/diode.def";
  writePatchedDef(base.design, base.tech, diode, diodeDef);
  std::string diodeText = check::readText(diodeDef);
  CHECK(diodeText.find("COMPONENTS 7 ;") != std::string::npos, "COMPONENTS count goes from 8 to 7");
  CHECK(diodeText.find("- f1 ") == std::string::npos && diodeText.find("- f2 ") == std::string::npos,
        "the replaced fillers are gone");
  Loaded patched;
  load(diodeDef, patched);
  int added = patched.design.component("ANTENNA_n1");
  CHECK(added >= 0 && patched.design.components[size_t(added)].origin == (Point{2880, 0}) &&
            patched.tech.macros[size_t(patched.design.components[size_t(added)].macro)].name == "sg13g2_antennanp",
        "the diode is placed at (2880 0)");
  CHECK(patched.design.component("f1") < 0 && patched.design.component("f2") < 0, "the fillers are not read back");
  CHECK(hasPin(patched.design, "n1", "ANTENNA_n1", "A"), "n1 connects the diode's pin A");
  CHECK(hasPin(patched.design, "n1", "u1", "Y") && hasPin(patched.design, "n1", "u2", "A"), "n1 keeps its pins");
  CHECK(patched.design.nets[size_t(patched.design.net("n1"))].segments.size() ==
            base.design.nets[size_t(n1)].segments.size(),
        "n1 keeps its wiring");
  size_t netsAt = original.find("NETS 6 ;");
  CHECK(netsAt != std::string::npos && diodeText.find(original.substr(original.find("    - _0050_"))) != std::string::npos,
        "the statements after n1 pass through unchanged");
  CHECK(diodeText.substr(0, original.find("COMPONENTS")) == original.substr(0, original.find("COMPONENTS")),
        "the header passes through unchanged");

  // FILLS
  Patch fill;
  int metal2 = base.tech.layer("Metal2");
  fill.addedFills.push_back({metal2, {12000, 5000, 14000, 10000}});
  fill.addedFills.push_back({metal2, {15000, 5000, 17000, 10000}});
  std::string fillDef = folder + "/fill.def";
  writePatchedDef(base.design, base.tech, fill, fillDef);
  std::string fillText = check::readText(fillDef);
  size_t fillsAt = fillText.find("\nFILLS ");
  size_t statements = 0;
  for (size_t at = fillText.find("- LAYER", fillsAt); at != std::string::npos && at < fillText.find("END FILLS");
       at = fillText.find("- LAYER", at + 1))
    ++statements;
  CHECK(fillsAt != std::string::npos &&
            fillText.compare(fillsAt, 8 + std::to_string(statements).size(), "\nFILLS " + std::to_string(statements) + " ") == 0,
        "a FILLS section whose count is its number of statements");
  Loaded filled;
  load(fillDef, filled);
  CHECK(filled.design.fills.size() == 2 && filled.design.fills[0].layer == metal2 &&
            filled.design.fills[0].rect == (Rect{12000, 5000, 14000, 10000}) &&
            filled.design.fills[1].rect == (Rect{15000, 5000, 17000, 10000}),
        "the fill shapes read back on Metal2");
  writePatchedDef(filled.design, filled.tech, Patch{}, folder + "/fill_again.def");
  CHECK(check::readText(folder + "/fill_again.def") == fillText, "a DEF with FILLS round-trips byte for byte");
  Patch more;
  more.addedFills.push_back({base.tech.layer("Metal3"), {1000, 8000, 3000, 10000}});
  writePatchedDef(filled.design, filled.tech, more, folder + "/fill_more.def");
  Loaded more_;
  load(folder + "/fill_more.def", more_);
  CHECK(more_.design.fills.size() == 3, "fill added to an existing FILLS section keeps the old shapes");
  return check::finish();
}
