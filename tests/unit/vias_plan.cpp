#include <algorithm>
#include <map>

#include "ca/ca.h"
#include "check.h"
#include "core/model.h"
#include "via_block.h"
#include "vias/vias.h"

using namespace lihir;

namespace {

using Block = check::ViaBlock;
using check::siteOf;

void load(const std::string& def, Block& block, const std::string& extraLef = "") {
  std::vector<std::string> lefs{check::platformLef("sg13g2_stdcell.lef")};
  if (!extraLef.empty()) lefs.push_back(extraLef);
  check::loadBlock(block, def, lefs);
}

int variantOf(const Block& block, const vias::ViaSite& site, const std::string& via) {
  for (size_t i = 0; i < site.variants.size(); ++i)
    if (site.variants[i].via == block.tech.via(via)) return int(i);
  return -1;
}

// INDEPENDENT LEGALITY CHECK
// Cuts and metal of every via after the swaps, judged with the LEF's figures: cut spacing, the adjacent-cuts rule
// (edge to edge, as the design review reads it) and metal spacing by the spacing table against other nets.

double edge(const Rect& a, const Rect& b) {
  double dx = std::max<Coord>({0, b.xlo - a.xhi, a.xlo - b.xhi});
  double dy = std::max<Coord>({0, b.ylo - a.yhi, a.ylo - b.yhi});
  return std::sqrt(dx * dx + dy * dy);
}

Coord tableSpacing(const Layer& layer, const Rect& a, const Rect& b) {
  const SpacingTable& table = layer.spacingTable;
  if (table.widths.empty()) return layer.minSpacing;
  Coord width = std::max(std::min(a.width(), a.height()), std::min(b.width(), b.height()));
  Coord runX = std::min(a.xhi, b.xhi) - std::max(a.xlo, b.xlo);
  Coord runY = std::min(a.yhi, b.yhi) - std::max(a.ylo, b.ylo);
  Coord run = std::max<Coord>(0, std::max(runX, runY));
  size_t row = 0, column = 0;
  for (size_t i = 0; i < table.widths.size(); ++i)
    if (width > table.widths[i]) row = i;
  for (size_t j = 0; j < table.parallelRunLengths.size(); ++j)
    if (run > table.parallelRunLengths[j]) column = j;
  return table.spacing[row][column];
}

struct PlacedVia {
  int net = -1;
  int via = -1;
  bool swapped = false;
  std::vector<FillShape> shapes;
};

std::vector<PlacedVia> placedVias(const Block& block, const std::vector<ViaSwap>& swaps) {
  std::map<std::pair<std::string, std::pair<Coord, Coord>>, std::string> swapAt;
  for (const ViaSwap& swap : swaps) swapAt[{swap.net, {swap.at.x, swap.at.y}}] = swap.newVia;
  std::vector<PlacedVia> result;
  for (size_t n = 0; n < block.design.nets.size(); ++n)
    for (const ViaInstance& instance : block.design.nets[n].vias) {
      PlacedVia placed;
      placed.net = int(n);
      placed.via = instance.via;
      auto found = swapAt.find({block.design.nets[n].name, {instance.at.x, instance.at.y}});
      if (found != swapAt.end() && block.tech.vias[size_t(instance.via)].cutCount() == 1) {
        placed.via = block.tech.via(found->second);
        placed.swapped = true;
      }
      for (const ViaShape& shape : block.tech.vias[size_t(placed.via)].shapes)
        placed.shapes.push_back({shape.layer, shape.rect.shifted(instance.at.x, instance.at.y)});
      result.push_back(placed);
    }
  return result;
}

std::set<std::string> adjacentViolations(const Block& block, const std::vector<PlacedVia>& placed) {
  std::set<std::string> result;
  std::map<int, std::vector<std::pair<Rect, size_t>>> cutsByLayer;
  for (size_t v = 0; v < placed.size(); ++v)
    for (const FillShape& shape : placed[v].shapes)
      if (block.tech.layers[size_t(shape.layer)].type == LayerType::Cut) cutsByLayer[shape.layer].push_back({shape.rect, v});
  for (auto& [layerIndex, cuts] : cutsByLayer) {
    const Layer& layer = block.tech.layers[size_t(layerIndex)];
    if (!layer.adjacentCuts) continue;
    std::sort(cuts.begin(), cuts.end(), [](const auto& a, const auto& b) { return a.first.xlo < b.first.xlo; });
    for (size_t i = 0; i < cuts.size(); ++i) {
      int near = 0;
      bool tooClose = false;
      std::string detail;
      std::vector<Rect> seen;
      size_t first = size_t(std::lower_bound(cuts.begin(), cuts.end(), cuts[i].first.xlo - 2000,
                                             [](const auto& cut, Coord x) { return cut.first.xlo < x; }) -
                            cuts.begin());
      for (size_t j = first; j < cuts.size() && cuts[j].first.xlo <= cuts[i].first.xlo + 2000; ++j) {
        if (i == j || cuts[i].first == cuts[j].first) continue;
        double distance = edge(cuts[i].first, cuts[j].first);
        if (distance >= layer.adjacentCuts->within) continue;
        // the same cut drawn by two via instances is one cut
        if (std::find(seen.begin(), seen.end(), cuts[j].first) != seen.end()) continue;
        seen.push_back(cuts[j].first);
        ++near;
        tooClose = tooClose || distance < layer.adjacentCuts->spacing;
        detail += " " + std::to_string(cuts[j].first.xlo) + "," + std::to_string(cuts[j].first.ylo) + "(" +
                  block.tech.vias[size_t(placed[cuts[j].second].via)].name + ")";
      }
      if (near >= layer.adjacentCuts->cuts && tooClose)
        result.insert(layer.name + " cut at " + std::to_string(cuts[i].first.xlo) + "," + std::to_string(cuts[i].first.ylo) +
                      " (" + block.tech.vias[size_t(placed[cuts[i].second].via)].name + ") has " + std::to_string(near) +
                      " neighbours within reach, one too close:" + detail);
    }
  }
  return result;
}

// Violations that a swapped via causes; pre-existing ones of the old via are not counted
std::vector<std::string> judgeSwaps(const Block& block, const std::vector<ViaSwap>& swaps) {
  std::vector<std::string> problems;
  std::vector<PlacedVia> before = placedVias(block, {}), after = placedVias(block, swaps);
  std::set<std::string> existing = adjacentViolations(block, before);
  for (const std::string& violation : adjacentViolations(block, after))
    if (!existing.count(violation)) problems.push_back(violation);

  // cuts
  struct Cut {
    Rect rect;
    int owner;
  };
  std::map<int, std::vector<Cut>> cutsByLayer;
  for (size_t v = 0; v < after.size(); ++v)
    for (const FillShape& shape : after[v].shapes)
      if (block.tech.layers[size_t(shape.layer)].type == LayerType::Cut) cutsByLayer[shape.layer].push_back({shape.rect, int(v)});
  for (const auto& [layerIndex, cuts] : cutsByLayer) {
    const Layer& layer = block.tech.layers[size_t(layerIndex)];
    for (size_t i = 0; i < cuts.size(); ++i) {
      bool involvesSwap = after[size_t(cuts[i].owner)].swapped;
      for (size_t j = 0; j < cuts.size(); ++j) {
        if (i == j || cuts[i].rect == cuts[j].rect) continue;
        if (std::abs(cuts[i].rect.xlo - cuts[j].rect.xlo) > 2000 || std::abs(cuts[i].rect.ylo - cuts[j].rect.ylo) > 2000) continue;
        double distance = edge(cuts[i].rect, cuts[j].rect);
        bool swappedPair = involvesSwap || after[size_t(cuts[j].owner)].swapped;
        if (cuts[i].owner != cuts[j].owner && distance < layer.cutSpacing && swappedPair && i < j)
          problems.push_back(layer.name + " cut spacing " + check::text(distance));
      }
    }
  }

  // metal of swapped vias against other nets' shapes and other swapped vias
  for (size_t v = 0; v < after.size(); ++v) {
    if (!after[v].swapped) continue;
    for (const FillShape& shape : after[v].shapes) {
      const Layer& layer = block.tech.layers[size_t(shape.layer)];
      if (layer.type != LayerType::Routing) continue;
      auto tooClose = [&](const Rect& other) {
        return edge(shape.rect, other) < double(tableSpacing(layer, shape.rect, other));
      };
      auto oldAlsoClose = [&](const Rect& other) {
        for (const FillShape& old : before[v].shapes)
          if (old.layer == shape.layer && edge(old.rect, other) < double(tableSpacing(layer, old.rect, other))) return true;
        return false;
      };
      block.index.grid.query(shape.layer, shape.rect.bloated(2000), [&](int id) {
        const ShapeRef& other = block.index.shapes[size_t(id)];
        if (other.net == after[v].net || other.kind == ShapeKind::Fill) return;
        if (tooClose(other.rect) && !oldAlsoClose(other.rect))
          problems.push_back(layer.name + " of the swapped via on " + block.design.nets[size_t(after[v].net)].name +
                             " too close to a shape of " +
                             (other.net >= 0 ? block.design.nets[size_t(other.net)].name : std::string("an obstruction")));
      });
      for (size_t w = 0; w < after.size(); ++w) {
        if (w == v || !after[w].swapped || after[w].net == after[v].net) continue;
        for (const FillShape& otherShape : after[w].shapes)
          if (otherShape.layer == shape.layer && tooClose(otherShape.rect))
            problems.push_back(layer.name + " of two swapped vias too close");
      }
    }
  }
  return problems;
}

std::string blockDef() {
  std::istringstream lines(check::readText(check::sourceDir() + "/build/crcsum/READY"));
  std::string key, value;
  while (lines >> key >> value)
    if (key == "route_def") return value;
  return "";
}

}  // namespace

int main() {
  vias::Settings open;
  open.setupMarginNs = 0.05;

  // THREE VIAS AND ADJACENTCUTS
  // Via1_DC1B adds a cut 0.41 um above its own. With single cuts at (0,0), (0.48,-0.42) and (-0.48,-0.42), the
  // added cuts of the two lower vias sit 0.29 um beside the upper via's first cut. With all three swapped that cut
  // has three neighbours within 0.311 um (its own second cut at 0.22 and the two at 0.29), one of them under 0.29.
  // With any two swapped it has at most two.
  Block three;
  load(check::caseFile("unit_vias/three.def"), three);
  std::vector<vias::ViaSite> sites = vias::findSites(three.tech, three.design, three.index, open);
  CHECK(sites.size() == 3, "three single-cut sites");
  bool eachLegal = sites.size() == 3;
  for (const vias::ViaSite& site : sites) {
    int variant = variantOf(three, site, "Via1_DC1B");
    eachLegal = eachLegal && variant >= 0 && site.variants[size_t(variant)].blocker.empty();
  }
  CHECK(eachLegal, "Via1_DC1B is legal at each site alone");
  if (sites.size() == 3 && eachLegal) {
    for (int left = 0; left < 3; ++left) {
      std::vector<vias::ViaSite> chosen = sites;
      for (int i = 0; i < 3; ++i) chosen[size_t(i)].chosen = i == left ? -1 : variantOf(three, chosen[size_t(i)], "Via1_DC1B");
      CHECK(vias::recheckSwaps(three.tech, three.design, three.index, chosen).empty(),
            "Via1_DC1B on two sites, the site of net " + three.design.nets[size_t(sites[size_t(left)].net)].name + " left single, is legal");
    }
    std::vector<vias::ViaSite> all = sites;
    for (vias::ViaSite& site : all) site.chosen = variantOf(three, site, "Via1_DC1B");
    auto refused = vias::recheckSwaps(three.tech, three.design, three.index, all);
    CHECK(!refused.empty(), "Via1_DC1B on all three sites is refused by the recheck");
    std::vector<ViaSwap> swaps;
    for (const vias::ViaSite& site : all)
      swaps.push_back({three.design.nets[size_t(site.net)].name, site.at, "Via1_XX", "Via1_DC1B"});
    CHECK(!judgeSwaps(three, swaps).empty(), "the independent check also flags all three (the check can fail)");
  }
  vias::Plan threePlan = vias::planVias(three.tech, three.design, three.index, open);
  std::vector<std::string> problems = judgeSwaps(three, threePlan.swaps);
  CHECK(problems.empty(), "the plan's " + std::to_string(threePlan.swaps.size()) + " swaps are legal together" +
                              (problems.empty() ? "" : ": " + problems[0]));
  CHECK(threePlan.swaps.size() == 3, "and all three sites get a double cut (another variant avoids the conflict)");
  CHECK(threePlan.singleBefore == 3 && threePlan.singleAfter == 3 - int(threePlan.swaps.size()),
        "single-cut counts before and after");

  // NARROW PIN
  // Via1_DC2L's Metal1 starts 0.005 um left of its first cut. A 0.16 um pin adds nothing there, and the LEF asks
  // 0.010 by 0.05, so the variant fails. A 0.26 um pin covers 0.035 um and the same variant passes.
  Block pins;
  load(check::caseFile("unit_vias/pins.def"), pins, check::caseFile("unit_vias/cells.lef"));
  std::vector<vias::ViaSite> pinSites = vias::findSites(pins.tech, pins.design, pins.index, open);
  const vias::ViaSite* narrow = siteOf(pinSites, pins, "narrow");
  const vias::ViaSite* wide = siteOf(pinSites, pins, "wide");
  CHECK(narrow && wide, "both pin sites are found");
  if (narrow && wide) {
    int narrowDc2l = variantOf(pins, *narrow, "Via1_DC2L"), wideDc2l = variantOf(pins, *wide, "Via1_DC2L");
    CHECK(narrowDc2l >= 0 && !narrow->variants[size_t(narrowDc2l)].blocker.empty(),
          "Via1_DC2L on the 0.16 um pin is refused" +
              (narrowDc2l >= 0 ? " (" + narrow->variants[size_t(narrowDc2l)].blocker + ")" : std::string()));
    CHECK(wideDc2l >= 0 && wide->variants[size_t(wideDc2l)].blocker.empty(), "Via1_DC2L on the 0.26 um pin is legal");
  }
  vias::Plan pinPlan = vias::planVias(pins.tech, pins.design, pins.index, open);
  bool dc2lOnNarrow = false;
  for (const ViaSwap& swap : pinPlan.swaps) dc2lOnNarrow = dc2lOnNarrow || (swap.net == "narrow" && swap.newVia == "Via1_DC2L");
  CHECK(!dc2lOnNarrow, "the plan never puts Via1_DC2L on the narrow pin");
  CHECK(pinPlan.swaps.size() == 2, "both pin vias are doubled with a legal variant");

  // CA BUDGET
  // Only the upward variants (DC1B, DC2B) are legal at a's via: b and c block left and right on Metal2, d blocks
  // downward on Metal1. Upward, the Metal1 pad ends 0.19 um from e where the single via's pad ended 0.64 um away, so
  // the swap costs short CA on Metal1.
  Block budget;
  load(check::caseFile("unit_vias/budget.def"), budget);
  int metal1 = budget.tech.layer("Metal1");
  std::vector<vias::ViaSite> budgetSites = vias::findSites(budget.tech, budget.design, budget.index, open);
  const vias::ViaSite* site = siteOf(budgetSites, budget, "a");
  CHECK(site != nullptr, "the site on a is found");
  if (site) {
    std::set<std::string> legal;
    bool allCost = true;
    for (const vias::Variant& variant : site->variants)
      if (variant.blocker.empty()) {
        legal.insert(budget.tech.vias[size_t(variant.via)].name);
        allCost = allCost && variant.addedCa.count(metal1) && variant.addedCa.at(metal1) > 0;
      }
    CHECK((legal == std::set<std::string>{"Via1_DC1B", "Via1_DC2B"}), "only the upward variants are legal");
    CHECK(allCost && !legal.empty(), "each legal variant adds Metal1 short CA by the planner's estimate");

    // The critical-area module, on the Metal1 shapes within 3 um, confirms the cost of Via1_DC1B.
    Rect window = Rect{site->at.x, site->at.y, site->at.x, site->at.y}.bloated(3000);
    std::vector<ca::NetRect> beforeShapes, afterShapes;
    for (const ShapeRef& shape : budget.index.shapes)
      if (shape.layer == metal1 && shape.rect.overlaps(window.bloated(2000))) {
        beforeShapes.push_back({shape.rect, shape.net});
        bool oldPad = shape.kind == ShapeKind::Via && shape.rect.contains(Rect{site->at.x, site->at.y, site->at.x, site->at.y});
        if (!oldPad || shape.net != site->net) afterShapes.push_back({shape.rect, shape.net});
      }
    afterShapes.push_back({budget.tech.vias[size_t(budget.tech.via("Via1_DC1B"))].bounds(metal1).shifted(site->at.x, site->at.y),
                           site->net});
    ca::DefectModel model = ca::makeModel(ca::layerX0(budget.tech, metal1), 10, 16);
    double caBefore = ca::shortCriticalArea(beforeShapes, window, model);
    double caAfter = ca::shortCriticalArea(afterShapes, window, model);
    CHECK(caAfter > caBefore, "Metal1 short CA near the site rises from " + check::text(caBefore) + " to " +
                                  check::text(caAfter) + " um2 with Via1_DC1B");
  }
  vias::Plan unlimited = vias::planVias(budget.tech, budget.design, budget.index, open);
  const vias::ViaSite* taken = siteOf(unlimited.sites, budget, "a");
  CHECK(taken && taken->status == vias::SiteStatus::Swapped && unlimited.swaps.size() == 1,
        "with budget to spare, the swap that costs CA is taken");
  vias::Settings generous = open;
  generous.budget[metal1] = 10.0;
  vias::Plan underBudget = vias::planVias(budget.tech, budget.design, budget.index, generous);
  CHECK(underBudget.swaps.size() == 1 && underBudget.caUsed[metal1] > 0 && underBudget.caUsed[metal1] <= 10.0,
        "under a 10 um2 Metal1 budget the swap is taken and its CA counted");
  vias::Settings exhausted = open;
  exhausted.budget[metal1] = 0.0;
  vias::Plan overBudget = vias::planVias(budget.tech, budget.design, budget.index, exhausted);
  const vias::ViaSite* refused = siteOf(overBudget.sites, budget, "a");
  CHECK(overBudget.swaps.empty() && refused && refused->status == vias::SiteStatus::CaBudget &&
            vias::statusReason(refused->status) == "ca_budget",
        "with the Metal1 budget exhausted, the swap is refused as ca_budget");
  CHECK(refused && !refused->evidence.empty(), "and the refusal carries evidence: " + (refused ? refused->evidence : ""));

  // SETUP MARGIN
  vias::Settings critical = open;
  critical.setupSlack["a"] = 0.01;
  vias::Plan marginPlan = vias::planVias(budget.tech, budget.design, budget.index, critical);
  const vias::ViaSite* held = siteOf(marginPlan.sites, budget, "a");
  bool couplingSwap = false;
  for (const vias::ViaSite& any : marginPlan.sites)
    if (budget.design.nets[size_t(any.net)].name == "a" && any.chosen >= 0)
      couplingSwap = any.variants[size_t(any.chosen)].addsCoupling;
  CHECK(!couplingSwap && marginPlan.swaps.empty(), "a net 0.01 ns from setup (margin 0.05) gets no swap that adds coupling");
  CHECK(held && held->status == vias::SiteStatus::TimingMargin && vias::statusReason(held->status) == "timing_margin",
        "and the site is reported as timing_margin");
  vias::Settings relaxed = open;
  relaxed.setupSlack["a"] = 1.0;
  CHECK(vias::planVias(budget.tech, budget.design, budget.index, relaxed).swaps.size() == 1,
        "with 1 ns of slack the same swap is taken");

  // EVERY ACCEPTED SWAP LEGAL ON A ROUTED BLOCK
  std::string routed = blockDef();
  CHECK(!routed.empty() && std::filesystem::exists(routed), "the routed test block's DEF is there");
  if (!routed.empty() && std::filesystem::exists(routed)) {
    Block block;
    load(routed, block);
    vias::Settings settings = open;
    for (const Net& net : block.design.nets)
      if (net.use == NetUse::Clock) settings.clockNets.insert(net.name);
    vias::Plan plan = vias::planVias(block.tech, block.design, block.index, settings);
    std::vector<std::string> blockProblems = judgeSwaps(block, plan.swaps);
    CHECK(!plan.swaps.empty(), "the test block gets " + std::to_string(plan.swaps.size()) + " swaps of " +
                                   std::to_string(plan.singleBefore) + " single cuts");
    CHECK(blockProblems.empty(), "every swap on the test block is legal against the layout and the other swaps" +
                                     (blockProblems.empty() ? "" : ": " + std::to_string(blockProblems.size()) + " problems, " + blockProblems[0]));
    bool clockSwapped = false;
    for (const ViaSwap& swap : plan.swaps) clockSwapped = clockSwapped || settings.clockNets.count(swap.net);
    CHECK(!clockSwapped, "no swap on a clock net of the test block");
    CHECK(plan.singleAfter == plan.singleBefore - int(plan.swaps.size()), "single cuts left = before - swaps");
  }
  return check::finish();
}
