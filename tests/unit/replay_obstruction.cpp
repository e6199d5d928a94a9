#include "check.h"
#include "core/changes.h"
#include "core/model.h"

using namespace lihir;

namespace {

// Metal3 as the kit gives it, with a SPACING beside its table, and a block with a 20 x 20 um Metal3 obstruction.
// The statement goes after the units and the option into the obstruction's LAYER statement.
std::string technology(const std::string& statement, const std::string& option, const std::string& spacing) {
  return "VERSION 5.8 ;\n"
         "BUSBITCHARS \"[]\" ;\n"
         "DIVIDERCHAR \"/\" ;\n"
         "UNITS\n  DATABASE MICRONS 1000 ;\nEND UNITS\n" +
         statement +
         "\nSITE CoreSite\n  CLASS CORE ;\n  SIZE 0.48 BY 3.78 ;\nEND CoreSite\n"
         "LAYER Metal2\n  TYPE ROUTING ;\n  DIRECTION VERTICAL ;\n  PITCH 0.48 ;\n  WIDTH 0.20 ;\n"
         "  SPACING 0.21 ;\nEND Metal2\n"
         "LAYER Metal3\n  TYPE ROUTING ;\n  DIRECTION HORIZONTAL ;\n  PITCH 0.42 ;\n  WIDTH 0.20 ;\n"
         "  SPACING " +
         spacing +
         " ;\n"
         "  SPACINGTABLE\n"
         "  PARALLELRUNLENGTH 0.00 1.00 10.00\n"
         "  WIDTH 0.00 0.21 0.21 0.21\n"
         "  WIDTH 0.39 0.21 0.24 0.24\n"
         "  WIDTH 10.0 0.21 0.24 0.60 ;\n"
         "END Metal3\n"
         "MACRO sram\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 40 BY 30 ;\n"
         "  OBS\n    LAYER Metal3 " +
         option +
         " ;\n      RECT 0 0 20 20 ;\n  END\nEND sram\n"
         "MACRO gate\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 1.44 BY 3.78 ;\n  SITE CoreSite ;\n"
         "  PIN A\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    ANTENNAGATEAREA 0.2418 ;\n"
         "    PORT\n      LAYER Metal3 ;\n        RECT 0.1 0.1 0.3 0.3 ;\n    END\n  END A\nEND gate\n"
         "END LIBRARY\n";
}

// The block's obstruction spans 50..70 um by 40..60 um. n1 joins in1 at (20, 60.5) to the gate pin at (100, 60.5)
// and has no wiring yet.
const std::string layout =
    "VERSION 5.8 ;\n"
    "DIVIDERCHAR \"/\" ;\n"
    "BUSBITCHARS \"[]\" ;\n"
    "DESIGN obstruction_space ;\n"
    "UNITS DISTANCE MICRONS 1000 ;\n"
    "DIEAREA ( 0 0 ) ( 200000 100000 ) ;\n"
    "COMPONENTS 2 ;\n"
    "    - sram0 sram + FIXED ( 50000 40000 ) N ;\n"
    "    - ug gate + PLACED ( 99800 60300 ) N ;\n"
    "END COMPONENTS\n"
    "PINS 1 ;\n"
    "    - in1 + NET n1 + DIRECTION INPUT + USE SIGNAL\n"
    "      + PORT\n"
    "        + LAYER Metal3 ( -100 -100 ) ( 100 100 )\n"
    "        + PLACED ( 20000 60500 ) N ;\n"
    "END PINS\n"
    "NETS 1 ;\n"
    "    - n1 ( PIN in1 ) ( ug A ) + USE SIGNAL ;\n"
    "END NETS\n"
    "END DESIGN\n";

// A 0.2 um Metal3 wire whose lower edge lies 0.4 um above the obstruction over a 20 um run, and one that leaves
// that height 0.4 um past the obstruction's left edge and runs 10 um above it
const std::string longRun = "+ ROUTED Metal3 ( 20000 60500 ) ( 100000 60500 )";
const std::string shortRun = "+ ROUTED Metal3 ( 20000 60500 ) ( 50300 60500 ) ( 50300 70000 ) ( 100000 70000 ) "
                             "( 100000 60500 )";

struct Outcome {
  std::string error;
  ReplayEntry wiring;
};

// The cells stage of a jump on n1 and its recorded wiring, in the technology that the statements give
Outcome replay(const std::string& folder, const std::string& name, const std::string& statement,
               const std::string& option, const std::string& spacing, const std::string& routing) {
  Outcome outcome;
  try {
    std::string lef = folder + "/" + name + ".lef", def = folder + "/" + name + ".def";
    check::writeText(lef, technology(statement, option, spacing));
    check::writeText(def, layout);
    Technology tech;
    Design design;
    readLef(lef, tech);
    readDef(def, tech, design);
    int net = design.net("n1");
    NetSignatures signatures = computeSignatures(tech, design);

    ChangeRecord jump;
    jump.kind = ChangeKind::Jump;
    jump.net = "n1", jump.signature = signatures.byNet[size_t(net)], jump.gateInstance = "ug", jump.gatePin = "A";
    jump.fromLayer = "Metal2", jump.toLayer = "Metal3", jump.guides = {{40000, 58800, 80000, 62160}};
    ChangeRecord wiring;
    wiring.kind = ChangeKind::Wiring;
    wiring.net = "n1", wiring.signature = jump.signature, wiring.pins = pinDigest(tech, design, net);
    wiring.routing = routing;
    ChangeList list;
    list.design = "obstruction_space";
    list.units = 1000;
    list.records = {jump, wiring};

    CellReplay cells = replayCells(list, tech, design, Policy{}, ReplayChecks{});
    if (cells.report.entries.size() != 2) throw std::runtime_error("expected two entries");
    if (cells.report.entries[0].outcome != ReplayOutcome::Applied)
      throw std::runtime_error("the jump is " + replayOutcomeName(cells.report.entries[0].outcome));
    outcome.wiring = cells.report.entries[1];
  } catch (const std::exception& error) {
    outcome.error = error.what();
  }
  return outcome;
}

std::string line(const Outcome& outcome) {
  if (!outcome.error.empty()) return "error: " + outcome.error;
  return replayOutcomeName(outcome.wiring.outcome) + " " + outcome.wiring.reason + " " + outcome.wiring.detail;
}

}  // namespace

int main() {
  std::string folder = check::scratch("replay_obstruction");
  const std::string refusal = "routed again on its guides, its wiring comes 0.400 um from an obstruction of sram0 on Metal3";

  struct Case {
    std::string name, statement, option;
    bool accepted;
    std::string what;
    std::string spacing = "0.21";
    std::string routing = longRun;
  };
  std::vector<Case> cases = {
      {"absent", "", "", true, "with no USEMINSPACING the obstruction counts as 0.2 um wide and asks 0.21 um"},
      {"on", "USEMINSPACING OBS ON ;", "", true, "under USEMINSPACING OBS ON it asks 0.21 um"},
      {"off", "USEMINSPACING OBS OFF ;", "", false, "under OFF its drawn 20 um width at a 20 um run asks 0.60 um"},
      {"spacing_wide", "", "SPACING 0.5", false, "its own SPACING 0.5 refuses a 0.4 um gap"},
      {"spacing_wide_on", "USEMINSPACING OBS ON ;", "SPACING 0.5", false, "its own SPACING 0.5 holds under ON"},
      {"spacing_narrow", "", "SPACING 0.3", true, "its own SPACING 0.3 takes a 0.4 um gap"},
      {"spacing_narrow_off", "USEMINSPACING OBS OFF ;", "SPACING 0.3", true, "its own SPACING 0.3 holds under OFF"},
      {"rule_wide", "", "DESIGNRULEWIDTH 12", false, "DESIGNRULEWIDTH 12 reads the 10 um row, 0.60 um"},
      {"rule_wide_on", "USEMINSPACING OBS ON ;", "DESIGNRULEWIDTH 12", false, "DESIGNRULEWIDTH 12 holds under ON"},
      {"rule_narrow", "", "DESIGNRULEWIDTH 0.2", true, "DESIGNRULEWIDTH 0.2 reads the first row, 0.21 um"},
      {"rule_narrow_off", "USEMINSPACING OBS OFF ;", "DESIGNRULEWIDTH 0.2", true,
       "DESIGNRULEWIDTH 0.2 holds under OFF"},
      {"except_off", "USEMINSPACING OBS OFF ;", "EXCEPTPGNET", false, "EXCEPTPGNET leaves the drawn width under OFF"},
      {"floor_on", "USEMINSPACING OBS ON ;", "", false, "a layer SPACING of 0.45 above the table's 0.21 holds under ON",
       "0.45"},
      {"floor_rule", "", "DESIGNRULEWIDTH 0.2", false, "a layer SPACING of 0.45 holds with DESIGNRULEWIDTH", "0.45"},
      {"short_off", "USEMINSPACING OBS OFF ;", "", true, "under OFF a 0.4 um run reads the first column, 0.21 um",
       "0.21", shortRun},
      {"short_rule", "", "DESIGNRULEWIDTH 12", true, "DESIGNRULEWIDTH 12 at a 0.4 um run asks 0.21 um", "0.21",
       shortRun},
  };

  for (const Case& entry : cases) {
    Outcome outcome = replay(folder, entry.name, entry.statement, entry.option, entry.spacing, entry.routing);
    bool ok = outcome.error.empty() &&
              (entry.accepted ? outcome.wiring.outcome == ReplayOutcome::Applied
                              : outcome.wiring.outcome == ReplayOutcome::Adapted && outcome.wiring.reason == "rerouted" &&
                                    outcome.wiring.detail.rfind(refusal, 0) == 0);
    CHECK(ok, entry.name + ": " + entry.what + " [" + line(outcome) + "]");
  }

  return check::finish();
}
