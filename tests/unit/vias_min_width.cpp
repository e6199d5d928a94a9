#include <algorithm>

#include "check.h"
#include "core/model.h"
#include "vias/rules.h"
#include "vias/vias.h"

using namespace lihir;

namespace {

const vias::ViaSite* siteOf(const Design& design, const vias::Plan& plan, const std::string& net) {
  for (const vias::ViaSite& site : plan.sites)
    if (design.nets[size_t(site.net)].name == net) return &site;
  return nullptr;
}

// Metal rectangles of a variant narrower than their layer's width, the old via's pads excepted
std::string slivers(const Technology& tech, const vias::ViaSite& site, const vias::Variant& variant) {
  const ViaDef& via = vias::viaOf(tech, variant);
  std::string found;
  for (const ViaShape& shape : via.shapes) {
    if (shape.layer == via.cutLayer) continue;
    const Layer& layer = tech.layers[size_t(shape.layer)];
    Rect placed = shape.rect.shifted(site.at.x, site.at.y);
    bool pad = std::any_of(site.oldShapes.begin(), site.oldShapes.end(),
                           [&](const FillShape& old) { return old.layer == shape.layer && old.rect == placed; });
    if (!pad && std::min(placed.width(), placed.height()) < layer.width)
      found += " " + via.name + " " + layer.name + " " + vias::rectText(tech, placed);
  }
  return found;
}

}  // namespace

int main() {
  Technology tech;
  Design design;
  ShapeIndex index;
  readLef(check::platformLef("sg13g2_tech.lef"), tech);
  readLef(check::platformLef("sg13g2_stdcell.lef"), tech);
  readDef(check::caseFile("unit_vias/min_width.def"), tech, design);
  index.build(tech, design);
  vias::Settings settings;
  settings.definedVias = true;

  // TRIMMED METAL2 PAD
  // Metal1 walls of another net, 0.18 um around both single vias, refuse every technology variant and leave room for
  // one second cut, 0.41 um above the old one. The Metal2 wire of n rises 0.15 um right of its via, so the Metal2 pad
  // over that cut lies partly inside the wire. The via draws only the part beside the wire, 0.15 or 0.195 um wide,
  // under the 0.2 um width of Metal2, and the router's checker flags it. The wire of straight covers the second cut, so there the
  // defined via needs no Metal2 beyond the old pad.
  vias::Plan plan = vias::planVias(tech, design, index, settings);
  const vias::ViaSite* trimmed = siteOf(design, plan, "n");
  const vias::ViaSite* straight = siteOf(design, plan, "straight");
  CHECK(trimmed && straight, "both sites are found");
  if (!trimmed || !straight) return check::finish();

  std::string narrow;
  for (const vias::ViaSite& site : plan.sites)
    for (int v = 0; v < int(site.variants.size()); ++v)
      if (site.variants[size_t(v)].blocker.empty() || v == site.chosen)
        narrow += slivers(tech, site, site.variants[size_t(v)]);
  CHECK(narrow.empty(), "no legal or chosen variant has metal narrower than its layer's width" +
                            (narrow.empty() ? std::string() : ":" + narrow));

  bool refused = std::any_of(trimmed->variants.begin(), trimmed->variants.end(), [](const vias::Variant& variant) {
    return variant.via < 0 && variant.blocker.find(" min_width Metal2 ") != std::string::npos;
  });
  CHECK(refused, "a defined via on n is refused for min_width on Metal2");
  CHECK(trimmed->status == vias::SiteStatus::NoLegalVariant &&
            trimmed->evidence.find(" min_width Metal2 ") != std::string::npos,
        "n is left single as no_legal_variant with the min_width refusal in its evidence");

  bool swapped = straight->status == vias::SiteStatus::Swapped && straight->chosen >= 0 &&
                 straight->variants[size_t(straight->chosen)].via < 0;
  CHECK(swapped, "straight takes the defined via");
  return check::finish();
}
