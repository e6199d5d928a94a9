#include <set>

#include "check.h"
#include "core/model.h"
#include "via_block.h"
#include "vias/vias.h"

using namespace lihir;

namespace {

using Block = check::ViaBlock;
using check::siteOf;

std::string variantName(const Block& block, const vias::Variant& variant) {
  return variant.via >= 0 ? block.tech.vias[size_t(variant.via)].name : variant.defined.name;
}

std::string chosenVia(const Block& block, const vias::ViaSite* site) {
  if (!site || site->chosen < 0) return "";
  return variantName(block, site->variants[size_t(site->chosen)]);
}

std::set<std::string> legalVariants(const Block& block, const vias::ViaSite* site) {
  std::set<std::string> names;
  if (site)
    for (const vias::Variant& variant : site->variants)
      if (variant.blocker.empty()) names.insert(variantName(block, variant));
  return names;
}

bool swapListed(const vias::Plan& plan, const std::string& net) {
  for (const ViaSwap& swap : plan.swaps)
    if (swap.net == net) return true;
  return false;
}

vias::Plan planWith(const Block& block, const std::set<std::string>& forbidden, bool definedVias = false) {
  vias::Settings settings;
  settings.forbidden = forbidden;
  settings.definedVias = definedVias;
  return vias::planVias(block.tech, block.design, block.index, settings);
}

}  // namespace

int main() {
  // Two single cuts in open space, a at (9, 3) and b at (3, 3), each with several legal double cuts
  Block block;
  check::loadBlock(block, check::caseFile("unit_vias/forbid_site.def"));
  int via1 = block.tech.layer("Via1");
  int via2 = block.tech.layer("Via2");
  Point atA{9000, 3000}, atB{3000, 3000};
  const std::string timing = "a swap at this site was taken back for timing";

  // NO FORBID LIST
  vias::Plan open = planWith(block, {});
  const vias::ViaSite* openA = siteOf(open.sites, block, "a");
  const vias::ViaSite* openB = siteOf(open.sites, block, "b");
  std::set<std::string> legalA = legalVariants(block, openA);
  std::string firstA = chosenVia(block, openA), firstB = chosenVia(block, openB);
  CHECK(openA && openB, "both sites are found");
  CHECK(legalA.size() >= 2, "the site of a has " + std::to_string(legalA.size()) + " legal variants");
  CHECK(openA && openA->status == vias::SiteStatus::Swapped && legalA.count(firstA),
        "without a forbid list a takes a legal variant (" + firstA + ")");
  CHECK(!firstB.empty() && swapListed(open, "b"), "and b takes " + firstB);

  // THE CHOSEN VARIANT FORBIDDEN BY NAME
  vias::Plan named = planWith(block, {vias::forbiddenKey("a", via1, atA, firstA)});
  const vias::ViaSite* namedA = siteOf(named.sites, block, "a");
  std::string secondA = chosenVia(block, namedA);
  std::set<std::string> legalNamed = legalVariants(block, namedA);
  CHECK(namedA && namedA->status == vias::SiteStatus::Swapped && swapListed(named, "a"),
        "with " + firstA + " forbidden a is still swapped");
  CHECK(!secondA.empty() && secondA != firstA && legalA.count(secondA),
        "to another variant that was legal before (" + secondA + ")");
  CHECK(!legalNamed.count(firstA) && legalNamed.size() == legalA.size() - 1,
        "only the forbidden variant left the legal set (" + std::to_string(legalNamed.size()) + " of " +
            std::to_string(legalA.size()) + ")");
  bool namedBlocker = false;
  if (namedA)
    for (const vias::Variant& variant : namedA->variants)
      if (variantName(block, variant) == firstA)
        namedBlocker = variant.blocker.find("forbidden") != std::string::npos;
  CHECK(namedBlocker, "the blocker of " + firstA + " names the forbid");
  CHECK(chosenVia(block, siteOf(named.sites, block, "b")) == firstB, "b keeps " + firstB);

  // EVERY VARIANT FORBIDDEN WITH *
  vias::Plan any = planWith(block, {vias::forbiddenKey("a", via1, atA, vias::kAnyVia)});
  const vias::ViaSite* anyA = siteOf(any.sites, block, "a");
  CHECK(anyA && anyA->chosen < 0 && anyA->status == vias::SiteStatus::NoLegalVariant && !swapListed(any, "a"),
        "with * at its site a stays single as no_legal_variant");
  bool everyNamed = anyA && !anyA->variants.empty();
  if (anyA)
    for (const vias::Variant& variant : anyA->variants)
      everyNamed = everyNamed && variant.blocker.find(timing) != std::string::npos;
  CHECK(everyNamed, "the blocker of each of its " + std::to_string(anyA ? anyA->variants.size() : 0) +
                        " variants names the forbid");
  CHECK(anyA && anyA->evidence.find(timing) != std::string::npos,
        "and so does the site's evidence: " + (anyA ? anyA->evidence.substr(0, 120) : ""));
  CHECK(any.singleAfter == any.singleBefore - 1, "one single cut is left");
  CHECK(chosenVia(block, siteOf(any.sites, block, "b")) == firstB, "b keeps " + firstB);

  // Defined vias are drawn when a site has few legal variants of the technology, and * refuses them too.
  vias::Plan defined = planWith(block, {vias::forbiddenKey("a", via1, atA, vias::kAnyVia)}, true);
  const vias::ViaSite* definedA = siteOf(defined.sites, block, "a");
  int definedTried = 0, definedRefused = 0;
  if (definedA)
    for (const vias::Variant& variant : definedA->variants)
      if (variant.via < 0) {
        ++definedTried;
        if (variant.blocker.find(timing) != std::string::npos) ++definedRefused;
      }
  CHECK(definedTried > 0 && definedRefused == definedTried,
        "with defined vias allowed, each defined via tried at a is refused (" + std::to_string(definedTried) + ")");
  CHECK(definedA && definedA->chosen < 0 && !swapListed(defined, "a"), "and a stays single");

  // * ELSEWHERE
  // A key differs from a's site in net, place or cut layer alone.
  struct Elsewhere {
    std::string what;
    std::string key;
  };
  std::vector<Elsewhere> elsewhere{
      {"on net b at the place of a", vias::forbiddenKey("b", via1, atA, vias::kAnyVia)},
      {"on net a at the place of b", vias::forbiddenKey("a", via1, atB, vias::kAnyVia)},
      {"on net a 5 nm beside its via", vias::forbiddenKey("a", via1, Point{atA.x + 5, atA.y}, vias::kAnyVia)},
      {"on net a at its place on Via2", vias::forbiddenKey("a", via2, atA, vias::kAnyVia)},
  };
  for (const Elsewhere& other : elsewhere) {
    vias::Plan plan = planWith(block, {other.key});
    const vias::ViaSite* site = siteOf(plan.sites, block, "a");
    CHECK(chosenVia(block, site) == firstA && legalVariants(block, site) == legalA &&
              chosenVia(block, siteOf(plan.sites, block, "b")) == firstB && plan.swaps.size() == open.swaps.size(),
          "* " + other.what + " changes nothing (a takes " + chosenVia(block, site) + ")");
  }
  return check::finish();
}
