#include <algorithm>
#include <cmath>

#include "check.h"
#include "core/model.h"
#include "via_block.h"
#include "vias/rules.h"
#include "vias/vias.h"

using namespace lihir;

namespace {

// A driver at the left, sink u_a at the right end of a Metal2 run and sink u_b up a branch. Via 0 sits on the driver's
// pin, via 1 on u_a's and via 2 on u_b's. Net side runs beside via 1, 0.84 um right of its centre.
const char* const design = R"(VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vias_delay_tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
- u_drive vias_drive + PLACED ( 2000 2000 ) N ;
- u_a vias_gate_large + PLACED ( 12000 2000 ) N ;
- u_b vias_gate_large + PLACED ( 2000 10000 ) N ;
END COMPONENTS
NETS 2 ;
- n ( u_drive Y ) ( u_a A ) ( u_b A )
  + ROUTED Metal1 ( 2960 3890 ) Via1_YY
    NEW Metal2 ( 2960 3890 ) ( 12960 3890 )
    NEW Metal1 ( 12960 3890 ) Via1_YY
    NEW Metal2 ( 2960 3890 ) ( 2960 11890 )
    NEW Metal1 ( 2960 11890 ) Via1_YY ;
- side
  + ROUTED Metal2 ( 14000 3000 ) ( 14000 5000 ) ;
END NETS
END DESIGN
)";

using Block = check::ViaBlock;

const vias::ViaSite* siteAt(const std::vector<vias::ViaSite>& sites, Coord x, Coord y) {
  for (const vias::ViaSite& site : sites)
    if (site.at.x == x && site.at.y == y) return &site;
  return nullptr;
}

const vias::Variant* variantNamed(const Block& block, const vias::ViaSite& site, const std::string& name) {
  for (const vias::Variant& variant : site.variants)
    if (variant.via >= 0 && block.tech.vias[size_t(variant.via)].name == name) return &variant;
  return nullptr;
}

std::vector<std::string> names(const Block& block, const std::vector<int>& pins) {
  const Net& net = block.design.nets[size_t(block.design.net("n"))];
  std::vector<std::string> result;
  for (int p : pins) result.push_back(block.design.components[size_t(net.pins[size_t(p)].component)].name);
  std::sort(result.begin(), result.end());
  return result;
}

}  // namespace

int main() {
  try {
    Block block;
    std::string folder = check::scratch("vias_delay");
    check::writeText(folder + "/design.def", design);
    check::loadBlock(block, folder + "/design.def", {check::caseFile("vias_antenna/cells.lef")});

    // RESISTANCE AS EXTRACTED
    vias::Settings settings;
    settings.viaResistance = vias::lefViaResistances(check::platformLef("sg13g2_tech.lef"));
    const ViaDef& single = block.tech.vias[size_t(block.tech.via("Via1_YY"))];
    const ViaDef& doubled = block.tech.vias[size_t(block.tech.via("Via1_DC1L"))];
    CHECK_NEAR(vias::extractedResistance(block.tech, settings, single, false), 20.0, 1e-9,
               "Via1_YY takes its LEF RESISTANCE");
    CHECK_NEAR(vias::extractedResistance(block.tech, settings, doubled, false), 20.0, 1e-9,
               "Via1_DC1L takes its LEF RESISTANCE of 20, not half the cut's");
    ViaDef defined = doubled;
    defined.name = "Via1_DEF_case";
    CHECK_NEAR(vias::extractedResistance(block.tech, settings, defined, true), 10.0, 1e-9,
               "a DEF via with two Via1 cuts takes half the cut resistance");

    // PINS BEYOND EACH VIA
    int net = block.design.net("n");
    vias::NetTree tree(block.tech, block.design, net);
    CHECK(tree.driver() == 0, "the output pin of u_drive drives the net");
    CHECK(tree.sinkCount() == 2, "two sinks");
    CHECK((names(block, tree.pinsBeyond(0)) == std::vector<std::string>{"u_a", "u_b"}), "both sinks lie beyond via 0");
    CHECK((names(block, tree.pinsBeyond(1)) == std::vector<std::string>{"u_a"}), "only u_a lies beyond via 1");
    CHECK((names(block, tree.pinsBeyond(2)) == std::vector<std::string>{"u_b"}), "only u_b lies beyond via 2");

    // COUPLING OF THE NEW METAL
    settings.definedVias = false;
    std::vector<vias::ViaSite> sites = vias::findSites(block.tech, block.design, block.index, settings);
    const vias::ViaSite* site = siteAt(sites, 12960, 3890);
    const vias::Variant* right = site ? variantNamed(block, *site, "Via1_DC1L") : nullptr;
    if (!CHECK(right && right->blocker.empty(), "Via1_DC1L is legal at via 1")) return check::finish();
    // Its Metal2 reaches 13.525 past the wire's end at 13.06, over the wire's 0.2 width, 0.375 from side's edge.
    double expected = 8.854e-3 * 4.1 * 0.45 * 0.2 / 0.375;
    CHECK_NEAR(vias::addedCoupling(block.tech, block.index, *site, *right), expected, 1e-6,
               "coupling of the Metal2 beyond the wire to side");

    // DELAY AT THE SINKS
    settings.setupMarginNs = 0.05;
    settings.drive["n"] = {2.0, 30.0};
    vias::SwapDelay technology =
        vias::estimateDelay(block.tech, block.design, block.index, settings, tree, *site, *right);
    CHECK_NEAR(technology.resistance, 0.0, 1e-9, "the technology variant keeps 20 ohm");
    CHECK_NEAR(technology.worst, 2.0 * expected, 1e-6, "the driver charges the coupling, 2 kohm times the fF");

    vias::Variant custom = *right;
    custom.via = -1;
    custom.defined = defined;
    vias::SwapDelay halved = vias::estimateDelay(block.tech, block.design, block.index, settings, tree, *site, custom);
    CHECK_NEAR(halved.resistance, -10.0, 1e-9, "the defined variant drops 10 ohm");
    CHECK_NEAR(halved.worst, 2.0 * expected, 1e-6, "u_b, not beyond the via, sees only the coupling");

    // With u_b outside the margin only u_a counts, which sees half the load through 10 ohm less.
    settings.sinkSlack["n"]["u_a/A"] = 0.010;
    settings.sinkSlack["n"]["u_b/A"] = 0.300;
    halved = vias::estimateDelay(block.tech, block.design, block.index, settings, tree, *site, custom);
    CHECK_NEAR(halved.worst, 2.0 * expected - 10.0 * 15.0 / 1000.0, 1e-6, "u_a gains 0.15 ps and pays the coupling");
    CHECK(halved.worst < 0, "the defined variant speeds u_a up");
  } catch (const std::exception& error) {
    CHECK(false, std::string("unexpected error: ") + error.what());
  }
  return check::finish();
}
