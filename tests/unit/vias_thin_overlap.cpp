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

// Patches where two metal rectangles of one layer of a via meet, pairs where one holds the other left out
struct Meeting {
  int layer;
  Rect rect;
};

std::vector<Meeting> meetings(const ViaDef& via) {
  std::vector<Meeting> found;
  for (size_t i = 0; i < via.shapes.size(); ++i)
    for (size_t j = i + 1; j < via.shapes.size(); ++j) {
      const ViaShape& a = via.shapes[i];
      const ViaShape& b = via.shapes[j];
      if (a.layer != b.layer || a.layer == via.cutLayer) continue;
      Rect meet{std::max(a.rect.xlo, b.rect.xlo), std::max(a.rect.ylo, b.rect.ylo), std::min(a.rect.xhi, b.rect.xhi),
                std::min(a.rect.yhi, b.rect.yhi)};
      if (meet.xlo <= meet.xhi && meet.ylo <= meet.yhi && !(meet == a.rect) && !(meet == b.rect))
        found.push_back({a.layer, meet});
    }
  return found;
}

bool thin(const Technology& tech, const Meeting& meeting) {
  Coord width = tech.layers[size_t(meeting.layer)].width;
  return meeting.rect.width() * meeting.rect.width() + meeting.rect.height() * meeting.rect.height() < width * width;
}

}  // namespace

int main() {
  Technology tech;
  Design design;
  ShapeIndex index;
  readLef(check::platformLef("sg13g2_tech.lef"), tech);
  readLef(check::platformLef("sg13g2_stdcell.lef"), tech);
  readDef(check::caseFile("unit_vias/thin_overlap.def"), tech, design);
  index.build(tech, design);
  vias::Settings settings;
  settings.definedVias = true;

  // PAD BESIDE A PAD
  // Walls of another net on Metal1 and Metal2 refuse every technology variant and leave one cut pair, up and to the
  // right of the Via1_YY of each net, on a Metal1 patch of the net. The pad over that pair starts 0.08 um above the
  // via's centre on thin and meets the old Metal2 pad in a 0.175 x 0.065 um patch, whose 0.187 um diagonal is under
  // the 0.2 um width of Metal2, so a checker tile without the wire flags it. On wide the pad starts 0.06 um lower
  // and the patch, 0.175 x 0.125 um, is wide enough. The Metal2 wire runs on through both vias, so the pad joins the
  // net's own metal widely and no other rule refuses it.
  vias::Plan plan = vias::planVias(tech, design, index, settings);
  const vias::ViaSite* narrow = siteOf(design, plan, "thin");
  const vias::ViaSite* wide = siteOf(design, plan, "wide");
  CHECK(narrow && wide, "both sites are found");
  if (!narrow || !wide) return check::finish();

  std::string found;
  for (const vias::ViaSite& site : plan.sites)
    for (int v = 0; v < int(site.variants.size()); ++v) {
      if (!site.variants[size_t(v)].blocker.empty() && v != site.chosen) continue;
      const ViaDef& via = vias::viaOf(tech, site.variants[size_t(v)]);
      for (const Meeting& meeting : meetings(via))
        if (thin(tech, meeting))
          found += " " + via.name + " " + tech.layers[size_t(meeting.layer)].name + " " +
                   vias::rectText(tech, meeting.rect.shifted(site.at.x, site.at.y));
    }
  CHECK(found.empty(), "no legal or chosen variant has two rectangles of one layer meeting in a thin patch" +
                           (found.empty() ? std::string() : ":" + found));

  bool refused = std::any_of(narrow->variants.begin(), narrow->variants.end(), [](const vias::Variant& variant) {
    return variant.via < 0 && variant.blocker.find(" thin_overlap Metal2 2.925,3.080,3.100,3.145") != std::string::npos;
  });
  CHECK(refused, "a defined via on thin is refused for thin_overlap on Metal2 at the patch beside its old pad");
  CHECK(narrow->status == vias::SiteStatus::NoLegalVariant &&
            narrow->evidence.find(" thin_overlap Metal2 ") != std::string::npos,
        "thin is left single as no_legal_variant with the thin_overlap refusal in its evidence");

  // The control must take a via with two Metal2 pads that meet, or the first check would hold on an empty plan.
  bool swapped = wide->status == vias::SiteStatus::Swapped && wide->chosen >= 0 &&
                 wide->variants[size_t(wide->chosen)].via < 0;
  CHECK(swapped && !meetings(vias::viaOf(tech, wide->variants[size_t(wide->chosen)])).empty(),
        "wide takes a defined via with two Metal2 pads that meet");
  return check::finish();
}
