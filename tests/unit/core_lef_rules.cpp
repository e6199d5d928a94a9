#include "check.h"
#include "core/model.h"

using namespace lihir;

namespace {

std::string technology(const std::string& statement) {
  return "VERSION 5.8 ;\n"
         "UNITS\n  DATABASE MICRONS 1000 ;\nEND UNITS\n" +
         statement +
         "\nLAYER Metal3\n  TYPE ROUTING ;\n  DIRECTION HORIZONTAL ;\n  PITCH 0.42 ;\n  WIDTH 0.20 ;\n"
         "  SPACING 0.21 ;\nEND Metal3\n"
         "LAYER Metal4\n  TYPE ROUTING ;\n  DIRECTION VERTICAL ;\n  PITCH 0.48 ;\n  WIDTH 0.20 ;\n"
         "  SPACING 0.21 ;\nEND Metal4\n"
         "END LIBRARY\n";
}

// A block whose OBS and pin PORT take the given LAYER statements
std::string block(const std::string& obstruction, const std::string& port) {
  return "MACRO sram\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 40 BY 30 ;\n"
         "  PIN D\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      " +
         port +
         "\n        RECT 30 0 30.2 0.5 ;\n    END\n  END D\n"
         "  OBS\n    " +
         obstruction +
         "\n      RECT 0 0 20 20 ;\n    LAYER Metal4 ;\n      RECT 0 0 20 10 ;\n  END\nEND sram\nEND LIBRARY\n";
}

// The technology and the block read from files of their own
Technology read(const std::string& folder, const std::string& statement, const std::string& obstruction,
                const std::string& port = "LAYER Metal3 ;") {
  check::writeText(folder + "/tech.lef", technology(statement));
  check::writeText(folder + "/block.lef", block(obstruction, port));
  Technology tech;
  readLef(folder + "/tech.lef", tech);
  readLef(folder + "/block.lef", tech);
  return tech;
}

const PinShape* obstruction(const Technology& tech, const std::string& layer) {
  int macro = tech.macroByName.count("sram") ? tech.macroByName.at("sram") : -1;
  if (macro < 0) return nullptr;
  for (const PinShape& shape : tech.macros[size_t(macro)].obstructions)
    if (shape.layer == tech.layer(layer)) return &shape;
  return nullptr;
}

}  // namespace

int main() {
  std::string folder = check::scratch("core_lef_rules");

  // USEMINSPACING OBS
  Technology absent = read(folder, "", "LAYER Metal3 ;");
  CHECK(absent.useMinSpacingObs, "with no USEMINSPACING statement OBS is ON");
  CHECK(read(folder, "USEMINSPACING OBS ON ;", "LAYER Metal3 ;").useMinSpacingObs, "USEMINSPACING OBS ON");
  CHECK(!read(folder, "USEMINSPACING OBS OFF ;", "LAYER Metal3 ;").useMinSpacingObs, "USEMINSPACING OBS OFF");
  CHECK(read(folder, "USEMINSPACING PIN OFF ;", "LAYER Metal3 ;").useMinSpacingObs,
        "USEMINSPACING PIN leaves OBS as it was");

  // OBSTRUCTION RULES
  const PinShape* plain = obstruction(absent, "Metal3");
  CHECK(plain && plain->spacing == -1 && plain->ruleWidth == -1, "a bare LAYER statement gives no rule of its own");
  Technology spaced = read(folder, "", "LAYER Metal3 SPACING 0.5 ;");
  const PinShape* withSpacing = obstruction(spaced, "Metal3");
  CHECK(withSpacing && withSpacing->spacing == 500 && withSpacing->ruleWidth == -1, "SPACING 0.5 is kept as 500");
  const PinShape* next = obstruction(spaced, "Metal4");
  CHECK(next && next->spacing == -1 && next->ruleWidth == -1, "the next LAYER statement starts without the SPACING");
  const PinShape* withWidth = obstruction(read(folder, "", "LAYER Metal3 DESIGNRULEWIDTH 12 ;"), "Metal3");
  CHECK(withWidth && withWidth->ruleWidth == 12000 && withWidth->spacing == -1, "DESIGNRULEWIDTH 12 is kept as 12000");
  const PinShape* excepted = obstruction(read(folder, "", "LAYER Metal3 EXCEPTPGNET SPACING 0.3 ;"), "Metal3");
  CHECK(excepted && excepted->spacing == 300, "EXCEPTPGNET ahead of SPACING is read");

  // REJECTED
  check::throws([&] { read(folder, "", "LAYER Metal3 SPACNG 0.5 ;"); }, "an unknown option in an OBS LAYER statement",
                {"block.lef", "unknown LAYER option 'SPACNG'"}, HERE);
  check::throws([&] { read(folder, "", "LAYER Metal3 ;", "LAYER Metal3 WIDTH 0.3 ;"); },
                "an unknown option in a PORT LAYER statement", {"block.lef", "unknown LAYER option 'WIDTH'"}, HERE);
  check::throws([&] { read(folder, "USEMINSPACING OBS YES ;", "LAYER Metal3 ;"); },
                "a USEMINSPACING value other than ON or OFF", {"tech.lef", "USEMINSPACING takes ON or OFF"}, HERE);

  // KIT
  // The kit's macro LEFs read as before under the stricter LAYER statement.
  Technology kit;
  readLef(check::platformLef("sg13g2_tech.lef"), kit);
  for (const char* name : {"sg13g2_stdcell.lef", "sg13g2_io.lef", "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"}) {
    std::string error;
    try {
      readLef(check::platformLef(name), kit);
    } catch (const std::exception& thrown) {
      error = thrown.what();
    }
    CHECK(error.empty(), std::string("the kit's ") + name + " is read [" + error + "]");
  }
  CHECK(kit.useMinSpacingObs, "the kit's LEF leaves USEMINSPACING OBS ON");
  return check::finish();
}
