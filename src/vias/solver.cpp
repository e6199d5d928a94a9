#include <algorithm>
#include <atomic>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <functional>
#include <numeric>
#include <set>
#include <thread>
#include <tuple>

#include "ortools/sat/cp_model.h"
#include "ortools/sat/cp_model_solver.h"
#include "ortools/sat/sat_parameters.pb.h"
#include "vias/rules.h"
#include "vias/vias.h"

namespace lihir::vias {

namespace {

using Clock = std::chrono::steady_clock;

double secondsSince(Clock::time_point start) {
  return std::chrono::duration<double>(Clock::now() - start).count();
}

std::string areaText(double um2) {
  char text[32];
  std::snprintf(text, sizeof text, "%.4f", um2);
  return text;
}

std::string siteText(const Technology& tech, const Design& design, const ViaSite& site) {
  return design.nets[size_t(site.net)].name + "@" + microns(tech, site.at.x) + "," + microns(tech, site.at.y);
}

// Calls the body once for every index below the count, spread over the threads. A body writes only what belongs to
// its own index, so the result does not depend on the thread count.
template <typename Body>
void forEachIndex(size_t count, int threads, const Body& body) {
  size_t chunk = std::max<size_t>(1, count / (16 * size_t(std::max(1, threads))));
  std::atomic<size_t> next{0};
  auto work = [&]() {
    for (size_t begin = next.fetch_add(chunk); begin < count; begin = next.fetch_add(chunk))
      for (size_t i = begin; i < std::min(count, begin + chunk); ++i) body(i);
  };
  std::vector<std::thread> pool;
  for (int t = 1; t < threads; ++t) pool.emplace_back(work);
  work();
  for (std::thread& thread : pool) thread.join();
}

// A stable sort of the items, cut into one run for each thread and merged run by run. A stable sort has one result,
// so the order does not depend on the thread count.
template <typename Less>
void sortStable(std::vector<int>& items, int threads, const Less& less) {
  size_t runs = std::min(size_t(std::max(1, threads)), items.size() / 4096 + 1);
  if (runs <= 1) {
    std::stable_sort(items.begin(), items.end(), less);
    return;
  }
  std::vector<size_t> bounds(runs + 1);
  for (size_t r = 0; r <= runs; ++r) bounds[r] = items.size() * r / runs;
  forEachIndex(runs, threads, [&](size_t r) {
    std::stable_sort(items.begin() + long(bounds[r]), items.begin() + long(bounds[r + 1]), less);
  });
  std::vector<int> merged(items.size());
  for (size_t width = 1; width < runs; width *= 2) {
    size_t pairs = (runs + 2 * width - 1) / (2 * width);
    forEachIndex(pairs, threads, [&](size_t p) {
      size_t first = bounds[2 * width * p], middle = bounds[std::min(runs, 2 * width * p + width)],
             last = bounds[std::min(runs, 2 * width * (p + 1))];
      std::merge(items.begin() + long(first), items.begin() + long(middle), items.begin() + long(middle),
                 items.begin() + long(last), merged.begin() + long(first), less);
    });
    items.swap(merged);
  }
}

Rect unite(const Rect& a, const Rect& b) {
  return {std::min(a.xlo, b.xlo), std::min(a.ylo, b.ylo), std::max(a.xhi, b.xhi), std::max(a.yhi, b.yhi)};
}

Rect extentOf(const Design& design, const std::vector<ViaSite>& sites) {
  Rect extent = design.dieArea;
  for (const ViaSite& site : sites) extent = unite(extent, Rect{site.at.x, site.at.y, site.at.x + 1, site.at.y + 1});
  return extent.bloated(1000);
}

bool sameShapes(const ViaDef& a, const ViaDef& b) {
  auto key = [](const ViaDef& via) {
    std::vector<std::tuple<int, Coord, Coord, Coord, Coord>> shapes;
    for (const ViaShape& shape : via.shapes)
      shapes.emplace_back(shape.layer, shape.rect.xlo, shape.rect.ylo, shape.rect.xhi, shape.rect.yhi);
    std::sort(shapes.begin(), shapes.end());
    return shapes;
  };
  return key(a) == key(b);
}

Rect oldCut(const ViaSite& site) {
  for (const FillShape& shape : site.oldShapes)
    if (shape.layer == site.cutLayer) return shape.rect;
  return {};
}

// Metal or cut conflict between the variants of two different sites. Pads of one net conflict only across a space
// that no metal of the net fills.
bool pairConflict(const Technology& tech, const Design& design, const ShapeIndex& index, const CheckerTiles& tiles,
                  const ViaSite& siteA, const Variant& a, const ViaSite& siteB, const Variant& b) {
  for (const FillShape& shapeA : a.metal)
    for (const FillShape& shapeB : b.metal) {
      if (shapeA.layer != shapeB.layer) continue;
      bool own = siteA.net == siteB.net;
      if (own && shapeA.rect.touches(shapeB.rect)) continue;
      const Layer& layer = tech.layers[size_t(shapeA.layer)];
      if (!closerThan(shapeA.rect, shapeB.rect, requiredSpacing(layer, shapeA.rect, shapeB.rect))) continue;
      std::vector<FillShape> both = a.metal;
      both.insert(both.end(), b.metal.begin(), b.metal.end());
      // The router's checker flags the space between the pads of a defined via and a swapped via of the next cut
      // layer on the same net even where a wire fills it, so such a space is never taken as filled.
      bool stacked = siteA.cutLayer != siteB.cutLayer && (a.via < 0 || b.via < 0);
      Rect space = gapBetween(shapeA.rect, shapeB.rect);
      if (own && !stacked && filledByNet(index, {&siteA, &siteB}, both, shapeA.layer, space) &&
          filledInEveryTile(tiles, space, a.reach, b.reach,
                            netFillers(tech, design, index, {&siteA, &siteB}, {&a, &b}, shapeA.layer, space, true),
                            nullptr))
        continue;
      return true;
    }
  // Pads of one net that meet must meet broadly enough, with the net's own metal around them.
  if (siteA.net == siteB.net) {
    std::set<int> layers;
    for (const FillShape& shapeA : a.metal)
      for (const FillShape& shapeB : b.metal)
        if (shapeA.layer == shapeB.layer && shapeA.rect.touches(shapeB.rect)) layers.insert(shapeA.layer);
    for (int layer : layers) {
      std::vector<Rect> metal, added;
      Rect area = a.reach;
      for (const FillShape& shape : a.metal)
        if (shape.layer == layer) added.push_back(shape.rect);
      for (const FillShape& shape : b.metal)
        if (shape.layer == layer) metal.push_back(shape.rect);
      Coord width = tech.layers[size_t(layer)].width;
      index.grid.query(layer, area.bloated(5 * width), [&](int id) {
        const ShapeRef& shape = index.shapes[size_t(id)];
        if (shape.net == siteA.net && !isOldShape(siteA, shape) && !isOldShape(siteB, shape))
          metal.push_back(shape.rect);
      });
      if (!joinsHold(metal, added, width, nullptr)) return true;
    }
  }

  if (siteA.cutLayer == siteB.cutLayer) {
    Coord spacing = tech.layers[size_t(siteA.cutLayer)].cutSpacing;
    for (const Rect& cutA : a.addedCuts)
      for (const Rect& cutB : b.addedCuts)
        if (closerThan(cutA, cutB, spacing) || (siteA.net != siteB.net && cutsMerge(cutA, cutB, spacing)))
          return true;
  }
  return false;
}

// Coarse grid of rectangles for the neighbour searches of the solver
struct RectGrid {
  Rect extent;
  Coord bin = 5000;
  int columns = 1, rows = 1;
  std::vector<std::vector<int>> cells;

  void init(const Rect& area, Coord binSize) {
    extent = area;
    bin = binSize;
    columns = std::max(1, int((area.width() + bin - 1) / bin));
    rows = std::max(1, int((area.height() + bin - 1) / bin));
    cells.assign(size_t(columns) * size_t(rows), {});
  }
  void span(const Rect& r, int& c0, int& c1, int& r0, int& r1) const {
    c0 = std::clamp(int((r.xlo - extent.xlo) / bin), 0, columns - 1);
    c1 = std::clamp(int((r.xhi - extent.xlo) / bin), 0, columns - 1);
    r0 = std::clamp(int((r.ylo - extent.ylo) / bin), 0, rows - 1);
    r1 = std::clamp(int((r.yhi - extent.ylo) / bin), 0, rows - 1);
  }
  void insert(const Rect& r, int id) {
    int c0, c1, r0, r1;
    span(r, c0, c1, r0, r1);
    for (int row = r0; row <= r1; ++row)
      for (int column = c0; column <= c1; ++column) cells[size_t(row) * size_t(columns) + size_t(column)].push_back(id);
  }
  std::vector<int> query(const Rect& r) const {
    int c0, c1, r0, r1;
    span(r, c0, c1, r0, r1);
    std::vector<int> ids;
    for (int row = r0; row <= r1; ++row)
      for (int column = c0; column <= c1; ++column) {
        const auto& cell = cells[size_t(row) * size_t(columns) + size_t(column)];
        ids.insert(ids.end(), cell.begin(), cell.end());
      }
    std::sort(ids.begin(), ids.end());
    ids.erase(std::unique(ids.begin(), ids.end()), ids.end());
    return ids;
  }
};

// COUNT CONSTRAINTS

// One cut that may end up with too many neighbours: the rule's count bounds the cuts within reach whenever the cut
// and one of its close neighbours are both present.
struct CountConstraint {
  int cutLayer = -1;
  int owner = -1;                    // candidate that adds this cut, -1 for an existing cut
  int existing = 0;                  // existing cuts within reach
  bool closeExisting = false;        // an existing cut within the rule's spacing
  std::vector<int> near;             // candidates adding a cut within reach
  std::vector<int> close;            // of those, the ones within the rule's spacing
  int limit = 0;                     // the rule's count less one
};

struct Candidate {
  int site = -1;
  int variant = -1;
  std::vector<int> conflicts;  // candidates of other sites that cannot stand with this one
  std::vector<int> related;    // conflicts and partners in a count constraint
};

// One component that CP-SAT solves
struct ExactComponent {
  std::vector<int> members;
  std::vector<int> sites;
  std::vector<int> constraints;
  std::map<int, int64_t> cost;   // candidate to its tie-break cost
  int64_t total = 0;
  int before = 0;                // sites swapped before the solve
  std::map<int, double> held;    // layer to the CA that the component's swaps hold now
  std::set<int> budgeted;        // budgeted layers on which a candidate adds or frees CA
  std::map<int, double> delayHeld;  // net to the path delay that the component's swaps charge it now
  std::set<int> charged;         // nets that a candidate charges
};

// The caps of a component's model: short CA of each budgeted layer and delay of each charged net, in millionths
struct ExactCaps {
  std::map<int, int64_t> layers;
  std::map<int, int64_t> nets;
};

struct ExactAnswer {
  bool found = false;
  bool optimal = false;
  std::vector<int> picked;
};

// SOLVER STATE

class Solver {
 public:
  Solver(const Technology& tech, const Design& design, const ShapeIndex& index, const Settings& settings,
         std::vector<ViaSite>& sites)
      : tech_(tech), design_(design), index_(index), settings_(settings), sites_(sites) {}

  void build();
  void greedy();
  int refill();
  int cheapen();
  int localSearch();
  int exact(SolverStats& stats);
  void explain();
  const std::vector<int>& chosen() const { return chosen_; }
  int candidateCount() const { return int(candidates_.size()); }

 private:
  const Variant& variantOf(int k) const {
    return sites_[size_t(candidates_[size_t(k)].site)].variants[size_t(candidates_[size_t(k)].variant)];
  }
  double price(int k) const { return price_[size_t(k)]; }
  bool cheaper(int a, int b) const;
  void setPrices(const std::set<int>& scarce);
  bool fitsBudget(int k) const;
  bool withinBudgets() const;
  int conflictWith(int k) const;  // chosen candidate in conflict, -1 when none
  bool tryChoose(int k, Rect* offender = nullptr);
  void unchoose(int site);
  double remaining(int layer) const;
  double delayLeft(int net) const;
  ExactCaps exactCaps(const ExactComponent& component) const;
  ExactAnswer solveExact(const ExactComponent& component, const ExactCaps* caps) const;
  int64_t exactObjective(const ExactComponent& component, const std::vector<int>& picked) const;
  int applyExact(const ExactComponent& component, const ExactAnswer& answer, SolverStats& stats);

  const Technology& tech_;
  const Design& design_;
  const ShapeIndex& index_;
  const Settings& settings_;
  std::vector<ViaSite>& sites_;

  std::vector<Candidate> candidates_;
  std::vector<std::vector<int>> candidatesOfSite_;
  std::vector<CountConstraint> counts_;
  std::map<int, CutSet> cuts_;             // cut layer to existing and chosen cuts
  std::vector<int> chosen_;                // site to chosen candidate, -1 when none
  std::vector<std::vector<int>> cutIds_;   // site to its chosen cuts in cuts_
  std::vector<char> droppedOld_;           // site whose own cut the chosen variant takes out of cuts_
  std::map<int, double> used_;
  std::map<int, double> allowance_;        // net to the ps that the swaps may add to it
  std::map<int, double> delayUsed_;        // net to the ps that the chosen swaps add to it
  std::vector<double> price_;              // candidate to its share of the scarce budgets
  std::set<int> refusedLayers_;            // budgeted layers that refused a candidate
  CheckerTiles tiles_;
};

// A swap is priced by the share of each scarce budget that it spends, so that the budgets go to the swaps that cost
// least where metal is short. Layers without a budget, and every layer when there is none, count their plain CA.
void Solver::setPrices(const std::set<int>& scarce) {
  price_.assign(candidates_.size(), 0.0);
  forEachIndex(candidates_.size(), settings_.threads, [&](size_t k) {
    for (const auto& [layer, added] : variantOf(int(k)).addedCa) {
      auto budget = settings_.budget.find(layer);
      if (budget == settings_.budget.end()) price_[k] += added;
      else if (scarce.count(layer)) price_[k] += added / std::max(budget->second, 1e-3);
    }
  });
}

bool Solver::cheaper(int a, int b) const {
  if (price(a) != price(b)) return price(a) < price(b);
  const Variant& va = variantOf(a);
  const Variant& vb = variantOf(b);
  if (va.caTotal != vb.caTotal) return va.caTotal < vb.caTotal;
  return va.excessArea < vb.excessArea;
}

double Solver::remaining(int layer) const {
  auto budget = settings_.budget.find(layer);
  if (budget == settings_.budget.end()) return INFINITY;
  auto spent = used_.find(layer);
  return budget->second - (spent == used_.end() ? 0.0 : spent->second);
}

double Solver::delayLeft(int net) const {
  auto allowance = allowance_.find(net);
  if (allowance == allowance_.end()) return INFINITY;
  auto used = delayUsed_.find(net);
  return allowance->second - (used == delayUsed_.end() ? 0.0 : used->second);
}

bool Solver::fitsBudget(int k) const {
  for (const auto& [layer, added] : variantOf(k).addedCa)
    if (added > 0 && added > remaining(layer) + 1e-12) return false;
  for (const auto& [net, delay] : variantOf(k).charges)
    if (delay > delayLeft(net) + 1e-9) return false;
  return true;
}

// A swap that takes metal away earns credit, so taking it out again may leave a budget overspent.
bool Solver::withinBudgets() const {
  for (const auto& [layer, budget] : settings_.budget)
    if (remaining(layer) < -1e-9) return false;
  return true;
}

int Solver::conflictWith(int k) const {
  for (int other : candidates_[size_t(k)].conflicts)
    if (chosen_[size_t(candidates_[size_t(other)].site)] == other) return other;
  return -1;
}

bool Solver::tryChoose(int k, Rect* offender) {
  const Candidate& candidate = candidates_[size_t(k)];
  const ViaSite& site = sites_[size_t(candidate.site)];
  const Variant& variant = variantOf(k);
  std::vector<int> ids;
  auto rule = tech_.layers[size_t(site.cutLayer)].adjacentCuts;
  auto found = cuts_.find(site.cutLayer);
  bool dropped = false;
  if (found != cuts_.end()) {
    dropped = variant.dropsOldCut && removeCut(found->second, oldCut(site));
    for (const Rect& cut : variant.addedCuts) ids.push_back(found->second.add(cut));
    if (rule && !adjacentCutsHold(found->second, *rule, ids, offender)) {
      for (int id : ids) found->second.remove(id);
      if (dropped) found->second.add(oldCut(site));
      return false;
    }
  }
  droppedOld_[size_t(candidate.site)] = dropped;
  chosen_[size_t(candidate.site)] = k;
  cutIds_[size_t(candidate.site)] = ids;
  for (const auto& [layer, added] : variant.addedCa) used_[layer] += added;
  for (const auto& [net, delay] : variant.charges) delayUsed_[net] += delay;
  return true;
}

void Solver::unchoose(int site) {
  int k = chosen_[size_t(site)];
  if (k < 0) return;
  auto found = cuts_.find(sites_[size_t(site)].cutLayer);
  for (int id : cutIds_[size_t(site)]) found->second.remove(id);
  cutIds_[size_t(site)].clear();
  if (droppedOld_[size_t(site)]) found->second.add(oldCut(sites_[size_t(site)]));
  droppedOld_[size_t(site)] = false;
  for (const auto& [layer, added] : variantOf(k).addedCa) used_[layer] -= added;
  for (const auto& [net, delay] : variantOf(k).charges) delayUsed_[net] -= delay;
  chosen_[size_t(site)] = -1;
}

// BUILD

void Solver::build() {
  tiles_ = checkerTiles(design_);
  allowance_ = swapAllowances(design_, settings_, sites_);
  chosen_.assign(sites_.size(), -1);
  cutIds_.assign(sites_.size(), {});
  droppedOld_.assign(sites_.size(), 0);
  candidatesOfSite_.assign(sites_.size(), {});

  for (int s = 0; s < int(sites_.size()); ++s)
    for (int v : sites_[size_t(s)].usable) {
      Candidate candidate;
      candidate.site = s;
      candidate.variant = v;
      candidatesOfSite_[size_t(s)].push_back(int(candidates_.size()));
      candidates_.push_back(candidate);
    }

  Rect extent = extentOf(design_, sites_);
  RectGrid grid;
  grid.init(extent, 5000);
  for (int k = 0; k < int(candidates_.size()); ++k) grid.insert(variantOf(k).reach, k);

  // pairwise conflicts
  int threads = std::max(1, settings_.threads);
  Coord reach = tech_.toDbu(0.7);
  forEachIndex(candidates_.size(), threads, [&](size_t k) {
    Candidate& candidate = candidates_[k];
    const ViaSite& site = sites_[size_t(candidate.site)];
    for (int other : grid.query(variantOf(int(k)).reach.bloated(reach))) {
      if (other == int(k) || candidates_[size_t(other)].site == candidate.site) continue;
      const ViaSite& otherSite = sites_[size_t(candidates_[size_t(other)].site)];
      if (pairConflict(tech_, design_, index_, tiles_, site, variantOf(int(k)), otherSite, variantOf(other)))
        candidate.conflicts.push_back(other);
    }
  });

  // existing cuts of every cut layer, obstructions left out as for the rule itself
  std::set<int> cutLayers;
  for (const ViaSite& site : sites_) cutLayers.insert(site.cutLayer);
  for (int layer : cutLayers) cuts_[layer].init(extent, 2000);
  for (const ShapeRef& shape : index_.shapes) {
    if (shape.kind == ShapeKind::Obstruction) continue;
    auto found = cuts_.find(shape.layer);
    if (found != cuts_.end()) found->second.add(shape.rect);
  }

  // count constraints on every added cut and every existing cut near one
  std::map<int, RectGrid> addedGrid;
  std::map<int, std::vector<std::pair<Rect, int>>> added;
  for (int k = 0; k < int(candidates_.size()); ++k) {
    int layer = sites_[size_t(candidates_[size_t(k)].site)].cutLayer;
    for (const Rect& cut : variantOf(k).addedCuts) added[layer].push_back({cut, k});
  }
  for (auto& [layer, list] : added) {
    auto rule = tech_.layers[size_t(layer)].adjacentCuts;
    if (!rule) continue;
    RectGrid& cutGrid = addedGrid[layer];
    cutGrid.init(extent, 2000);
    for (int i = 0; i < int(list.size()); ++i) cutGrid.insert(list[size_t(i)].first, i);
    const CutSet& existing = cuts_[layer];

    auto constrain = [&](const Rect& cut, int owner) {
      CountConstraint constraint;
      constraint.cutLayer = layer;
      constraint.owner = owner;
      constraint.limit = rule->cuts - 1;
      Coord margin = rule->within + std::max(cut.width(), cut.height());
      existing.near(cut.bloated(margin), [&](int id) {
        const Rect& other = existing.rect(id);
        if (other == cut || !closerThan(cut, other, rule->within)) return;
        ++constraint.existing;
        if (closerThan(cut, other, rule->spacing)) constraint.closeExisting = true;
      });
      for (int i : cutGrid.query(cut.bloated(rule->within))) {
        const auto& [other, k] = list[size_t(i)];
        if (k == owner || !closerThan(cut, other, rule->within)) continue;
        constraint.near.push_back(k);
        if (closerThan(cut, other, rule->spacing)) constraint.close.push_back(k);
      }
      return constraint;
    };
    std::vector<CountConstraint> made(list.size());
    forEachIndex(list.size(), threads, [&](size_t i) { made[i] = constrain(list[i].first, list[i].second); });
    for (CountConstraint& constraint : made)
      if (!constraint.near.empty()) counts_.push_back(std::move(constraint));

    std::set<std::pair<Coord, Coord>> seen;
    std::vector<Rect> nearExisting;
    for (const auto& [cut, k] : list) {
      Coord margin = rule->within + std::max(cut.width(), cut.height());
      existing.near(cut.bloated(margin), [&](int id) {
        const Rect& other = existing.rect(id);
        if (!closerThan(cut, other, rule->within)) return;
        if (seen.insert({other.xlo, other.ylo}).second) nearExisting.push_back(other);
      });
    }
    made.assign(nearExisting.size(), CountConstraint{});
    forEachIndex(nearExisting.size(), threads, [&](size_t i) { made[i] = constrain(nearExisting[i], -1); });
    for (CountConstraint& constraint : made)
      if (!constraint.near.empty()) counts_.push_back(std::move(constraint));
  }

  // related candidates, for components and the local search
  for (int k = 0; k < int(candidates_.size()); ++k) candidates_[size_t(k)].related = candidates_[size_t(k)].conflicts;
  for (const CountConstraint& constraint : counts_) {
    std::vector<int> members = constraint.near;
    if (constraint.owner >= 0) members.push_back(constraint.owner);
    for (int a : members)
      for (int b : members)
        if (a != b) candidates_[size_t(a)].related.push_back(b);
  }
  forEachIndex(candidates_.size(), threads, [&](size_t k) {
    std::vector<int>& related = candidates_[k].related;
    std::sort(related.begin(), related.end());
    related.erase(std::unique(related.begin(), related.end()), related.end());
  });
}

// GREEDY

// Takes every site's cheapest candidate that still fits, cheapest first, and returns the number taken
int Solver::refill() {
  std::vector<int> order;
  for (int k = 0; k < int(candidates_.size()); ++k)
    if (chosen_[size_t(candidates_[size_t(k)].site)] < 0) order.push_back(k);
  sortStable(order, settings_.threads, [&](int a, int b) { return cheaper(a, b); });
  int taken = 0;
  for (int k : order) {
    int site = candidates_[size_t(k)].site;
    if (chosen_[size_t(site)] >= 0 || conflictWith(k) >= 0) continue;
    if (!fitsBudget(k)) {
      for (const auto& [layer, added] : variantOf(k).addedCa)
        if (added > 0 && added > remaining(layer) + 1e-12) refusedLayers_.insert(layer);
      continue;
    }
    if (tryChoose(k)) ++taken;
  }
  return taken;
}

// The first pass prices every budgeted layer. A layer that refused nothing is then left unpriced and the pass is
// repeated, so that an ample budget does not steer swaps away from the scarce one. The pass with most swaps stays.
void Solver::greedy() {
  std::set<int> scarce;
  for (const auto& [layer, budget] : settings_.budget) scarce.insert(layer);
  std::vector<int> best;
  std::set<int> bestScarce = scarce;
  int bestCount = -1;
  for (int pass = 0; pass < 3; ++pass) {
    for (int s = 0; s < int(sites_.size()); ++s) unchoose(s);
    refusedLayers_.clear();
    setPrices(scarce);
    int count = refill();
    if (count > bestCount) {
      bestCount = count;
      best = chosen_;
      bestScarce = scarce;
    }
    std::set<int> next = refusedLayers_;
    if (pass == 0 && next == scarce) break;
    if (pass > 0) next.insert(scarce.begin(), scarce.end());
    if (next == scarce && pass > 0) break;
    scarce = next;
  }
  if (best == chosen_) return;
  for (int s = 0; s < int(sites_.size()); ++s) unchoose(s);
  setPrices(bestScarce);
  for (int k : best)
    if (k >= 0) tryChoose(k);
}

// Moves each swap to a cheaper variant of its site where one fits, then spends what that frees
int Solver::cheapen() {
  for (int s = 0; s < int(sites_.size()); ++s) {
    int current = chosen_[size_t(s)];
    if (current < 0) continue;
    std::vector<int> options = candidatesOfSite_[size_t(s)];
    std::stable_sort(options.begin(), options.end(), [&](int a, int b) { return cheaper(a, b); });
    for (int k : options) {
      if (k == current || !cheaper(k, current)) break;
      unchoose(s);
      if (fitsBudget(k) && conflictWith(k) < 0 && tryChoose(k)) {
        if (withinBudgets()) break;
        unchoose(s);
      }
      tryChoose(current);
    }
  }
  return refill();
}

// LOCAL SEARCH

// Takes one swap out and puts in two or more from its neighbourhood, the one taken out included if it still fits.
int Solver::localSearch() {
  int gain = 0;
  auto better = [&](int a, int b) { return cheaper(a, b); };
  auto insertSite = [&](int site) {
    std::vector<int> options = candidatesOfSite_[size_t(site)];
    std::stable_sort(options.begin(), options.end(), better);
    for (int k : options)
      if (fitsBudget(k) && conflictWith(k) < 0 && tryChoose(k)) return true;
    return false;
  };

  for (int pass = 0; pass < settings_.searchPasses; ++pass) {
    int passGain = 0;
    for (int s = 0; s < int(sites_.size()); ++s) {
      int current = chosen_[size_t(s)];
      if (current < 0) continue;

      std::set<int> waiting;
      for (int k : candidatesOfSite_[size_t(s)])
        for (int other : candidates_[size_t(k)].related) {
          int otherSite = candidates_[size_t(other)].site;
          if (chosen_[size_t(otherSite)] < 0) waiting.insert(otherSite);
        }
      if (waiting.empty()) continue;

      std::vector<int> order(waiting.begin(), waiting.end());
      std::stable_sort(order.begin(), order.end(), [&](int a, int b) {
        return candidatesOfSite_[size_t(a)].size() < candidatesOfSite_[size_t(b)].size();
      });
      unchoose(s);
      std::vector<int> inserted;
      for (int site : order)
        if (insertSite(site)) inserted.push_back(site);
      bool back = insertSite(s);
      if (int(inserted.size()) + (back ? 1 : 0) >= 2 && withinBudgets()) {
        passGain += int(inserted.size()) + (back ? 1 : 0) - 1;
        continue;
      }

      // no gain: restore the swap as it was
      for (int site : inserted) unchoose(site);
      if (back) unchoose(s);
      tryChoose(current);
    }
    passGain += cheapen();
    gain += passGain;
    if (passGain == 0) break;
  }
  return gain;
}

// EXACT COMPONENTS

int Solver::exact(SolverStats& stats) {
  // components over related candidates and the sites they share
  std::vector<int> parent(candidates_.size());
  std::iota(parent.begin(), parent.end(), 0);
  std::function<int(int)> find = [&](int k) {
    return parent[size_t(k)] == k ? k : parent[size_t(k)] = find(parent[size_t(k)]);
  };
  auto join = [&](int a, int b) { parent[size_t(find(a))] = find(b); };
  for (int k = 0; k < int(candidates_.size()); ++k) {
    for (int other : candidates_[size_t(k)].related) join(k, other);
    join(k, candidatesOfSite_[size_t(candidates_[size_t(k)].site)].front());
  }
  std::map<int, std::vector<int>> components;
  for (int k = 0; k < int(candidates_.size()); ++k) components[find(k)].push_back(k);
  stats.components = int(components.size());

  std::vector<std::vector<int>> constraintsOf(candidates_.size());
  for (int c = 0; c < int(counts_.size()); ++c) {
    const CountConstraint& constraint = counts_[size_t(c)];
    int member = constraint.owner >= 0 ? constraint.owner : constraint.near.front();
    constraintsOf[size_t(find(member))].push_back(c);
  }

  // open components
  std::vector<ExactComponent> open;
  for (const auto& [root, members] : components) {
    if (int(members.size()) > settings_.exactLimit) continue;
    std::set<int> siteSet;
    for (int k : members) siteSet.insert(candidates_[size_t(k)].site);
    ExactComponent component;
    bool unswapped = false;
    for (int s : siteSet) {
      if (chosen_[size_t(s)] >= 0) ++component.before;
      else unswapped = true;
    }
    if (!unswapped) continue;
    ++stats.exactComponents;
    component.members = members;
    component.sites.assign(siteSet.begin(), siteSet.end());
    component.constraints = constraintsOf[size_t(root)];

    // Every cut counts far more than all tie-breaks together.
    double least = 0;
    for (int k : members) least = std::min(least, price(k));
    for (int k : members) {
      component.cost[k] = std::llround((price(k) - least) * 1e5) + std::llround(variantOf(k).excessArea * 1e3);
      component.total += component.cost[k];
    }

    for (int s : component.sites)
      if (chosen_[size_t(s)] >= 0)
        for (const auto& [layer, added] : variantOf(chosen_[size_t(s)]).addedCa) component.held[layer] += added;
    for (int k : members)
      for (const auto& [layer, added] : variantOf(k).addedCa)
        if (added != 0 && settings_.budget.count(layer)) component.budgeted.insert(layer);
    for (int s : component.sites)
      if (chosen_[size_t(s)] >= 0)
        for (const auto& [net, delay] : variantOf(chosen_[size_t(s)]).charges) component.delayHeld[net] += delay;
    for (int k : members)
      for (const auto& [net, delay] : variantOf(k).charges)
        if (delay != 0) component.charged.insert(net);
    open.push_back(std::move(component));
  }

  // Every component is first solved on the threads without the budgets, which no other component changes. Where
  // that optimum is proven, the model with the budgets can do no better, so a component whose optimum buys nothing
  // over its swaps is left, and one whose optimum fits the budgets' caps at its turn takes it. Only the others are
  // solved with the caps, in order, as the state gives them. Each component thus gets an optimum of the model that
  // the state gives at its turn, and the plan does not depend on the thread count.
  std::vector<ExactAnswer> relaxed(open.size());
  forEachIndex(open.size(), std::max(1, settings_.threads),
               [&](size_t i) { relaxed[i] = solveExact(open[i], nullptr); });
  int gain = 0;
  for (size_t i = 0; i < open.size(); ++i) {
    const ExactComponent& component = open[i];
    const ExactAnswer& unbudgeted = relaxed[i];
    ExactCaps caps = exactCaps(component);
    if (unbudgeted.optimal) {
      if (!unbudgeted.found) continue;
      std::vector<int> current;
      for (int s : component.sites)
        if (chosen_[size_t(s)] >= 0) current.push_back(chosen_[size_t(s)]);
      if (exactObjective(component, unbudgeted.picked) <= exactObjective(component, current)) continue;
      std::map<int, int64_t> spent, delays;
      for (int k : unbudgeted.picked) {
        for (const auto& [layer, added] : variantOf(k).addedCa)
          if (added != 0 && caps.layers.count(layer)) spent[layer] += int64_t(std::ceil(added * 1e6));
        for (const auto& [net, delay] : variantOf(k).charges)
          if (delay != 0 && caps.nets.count(net)) delays[net] += int64_t(std::ceil(delay * 1e6));
      }
      bool fits = true;
      for (const auto& [layer, spend] : spent)
        if (spend > caps.layers.at(layer)) fits = false;
      for (const auto& [net, delay] : delays)
        if (delay > caps.nets.at(net)) fits = false;
      if (fits) {
        gain += applyExact(component, unbudgeted, stats);
        continue;
      }
    }
    ++stats.exactSolves;
    gain += applyExact(component, solveExact(component, &caps), stats);
  }
  return gain;
}

// Budgets are shared over the whole block, so a component may spend what it holds now plus what is left. A credit is
// rounded down and a cost up, so that the model never spends more than the state allows.
ExactCaps Solver::exactCaps(const ExactComponent& component) const {
  ExactCaps caps;
  for (int layer : component.budgeted) {
    auto held = component.held.find(layer);
    double cap = (held == component.held.end() ? 0.0 : held->second) + remaining(layer);
    caps.layers[layer] = int64_t(std::floor(cap * 1e6));
  }
  for (int net : component.charged) {
    auto held = component.delayHeld.find(net);
    double cap = (held == component.delayHeld.end() ? 0.0 : held->second) + delayLeft(net);
    caps.nets[net] = int64_t(std::floor(cap * 1e6));
  }
  return caps;
}

int64_t Solver::exactObjective(const ExactComponent& component, const std::vector<int>& picked) const {
  int64_t objective = 0;
  for (int k : picked) objective += (component.total + 1) - component.cost.at(k);
  return objective;
}

// The component's model, with the budgets' caps where they are given
ExactAnswer Solver::solveExact(const ExactComponent& component, const ExactCaps* caps) const {
  ExactAnswer answer;

  // MODEL
  operations_research::sat::CpModelBuilder model;
  std::map<int, operations_research::sat::BoolVar> x;
  for (int k : component.members) x.emplace(k, model.NewBoolVar());
  for (int s : component.sites) {
    std::vector<operations_research::sat::BoolVar> options;
    for (int k : candidatesOfSite_[size_t(s)]) options.push_back(x.at(k));
    model.AddAtMostOne(options);
  }
  for (int k : component.members)
    for (int other : candidates_[size_t(k)].conflicts)
      if (k < other) model.AddBoolOr({x.at(k).Not(), x.at(other).Not()});

  for (int c : component.constraints) {
    const CountConstraint& constraint = counts_[size_t(c)];
    operations_research::sat::LinearExpr sum;
    for (int k : constraint.near) sum += x.at(k);
    int bound = constraint.limit - constraint.existing;
    auto require = [&](std::vector<operations_research::sat::BoolVar> when) {
      if (constraint.owner >= 0) when.push_back(x.at(constraint.owner));
      model.AddLessOrEqual(sum, bound).OnlyEnforceIf(when);
    };
    if (constraint.closeExisting) require({});
    for (int k : constraint.close) require({x.at(k)});
  }

  if (caps) {
    std::map<int, operations_research::sat::LinearExpr> spend;
    for (int k : component.members)
      for (const auto& [layer, added] : variantOf(k).addedCa)
        if (added != 0 && settings_.budget.count(layer)) spend[layer] += x.at(k) * int64_t(std::ceil(added * 1e6));
    for (auto& [layer, expr] : spend) model.AddLessOrEqual(expr, caps->layers.at(layer));
    std::map<int, operations_research::sat::LinearExpr> delays;
    for (int k : component.members)
      for (const auto& [net, delay] : variantOf(k).charges)
        if (delay != 0) delays[net] += x.at(k) * int64_t(std::ceil(delay * 1e6));
    for (auto& [net, expr] : delays) model.AddLessOrEqual(expr, caps->nets.at(net));
  }

  operations_research::sat::LinearExpr objective;
  for (int k : component.members) objective += x.at(k) * ((component.total + 1) - component.cost.at(k));
  model.Maximize(objective);

  operations_research::sat::SatParameters parameters;
  parameters.set_num_workers(1);
  parameters.set_random_seed(1);
  parameters.set_max_deterministic_time(settings_.exactSeconds);
  auto response = operations_research::sat::SolveWithParameters(model.Build(), parameters);
  answer.optimal = response.status() == operations_research::sat::CpSolverStatus::OPTIMAL ||
                   response.status() == operations_research::sat::CpSolverStatus::INFEASIBLE;
  if (response.status() != operations_research::sat::CpSolverStatus::OPTIMAL &&
      response.status() != operations_research::sat::CpSolverStatus::FEASIBLE)
    return answer;
  answer.found = true;
  for (int k : component.members)
    if (operations_research::sat::SolutionBooleanValue(response, x.at(k))) answer.picked.push_back(k);
  return answer;
}

int Solver::applyExact(const ExactComponent& component, const ExactAnswer& answer, SolverStats& stats) {
  if (!answer.found) return 0;
  std::vector<int> picked = answer.picked;
  int64_t currentCost = 0, pickedCost = 0;
  for (int s : component.sites)
    if (chosen_[size_t(s)] >= 0) currentCost += component.cost.at(chosen_[size_t(s)]);
  for (int k : picked) pickedCost += component.cost.at(k);
  if (int(picked.size()) < component.before || (int(picked.size()) == component.before && pickedCost >= currentCost))
    return 0;

  // APPLY, checked again by the state itself
  std::vector<int> previous;
  for (int s : component.sites) {
    if (chosen_[size_t(s)] >= 0) previous.push_back(chosen_[size_t(s)]);
    unchoose(s);
  }
  // credits first, so that no budget is overspent on the way
  std::stable_sort(picked.begin(), picked.end(), [&](int a, int b) { return cheaper(a, b); });
  bool applied = true;
  for (int k : picked)
    if (!fitsBudget(k) || conflictWith(k) >= 0 || !tryChoose(k)) {
      applied = false;
      break;
    }
  if (applied && !withinBudgets()) applied = false;
  if (!applied) {
    ++stats.exactRejected;
    for (int s : component.sites) unchoose(s);
    std::stable_sort(previous.begin(), previous.end(), [&](int a, int b) { return cheaper(a, b); });
    for (int k : previous) tryChoose(k);
    return 0;
  }
  ++stats.exactImproved;
  return int(picked.size()) - component.before;
}

// EXPLANATION OF WHAT IS LEFT

void Solver::explain() {
  for (int s = 0; s < int(sites_.size()); ++s) {
    ViaSite& site = sites_[size_t(s)];
    const Net& net = design_.nets[size_t(site.net)];
    site.chosen = chosen_[size_t(s)] >= 0 ? candidates_[size_t(chosen_[size_t(s)])].variant : -1;
    if (site.chosen >= 0) {
      site.status = SiteStatus::Swapped;
      site.evidence.clear();
      continue;
    }
    if (site.excluded) {
      site.status = SiteStatus::Excluded;
      site.evidence = site.excludedReason == "clock_net" ? "net is a clock net" : "net is on the dont-touch list";
      continue;
    }
    if (site.variants.empty()) {
      site.status = SiteStatus::NoLegalVariant;
      site.evidence = "no double-cut via of the technology keeps the cut of " + tech_.vias[size_t(site.oldVia)].name;
      continue;
    }

    bool legal = false;
    std::string blockers;
    for (const Variant& variant : site.variants) {
      if (variant.blocker.empty()) legal = true;
      else blockers += (blockers.empty() ? "" : "; ") + variant.blocker;
    }
    if (!legal) {
      site.status = SiteStatus::NoLegalVariant;
      site.evidence = blockers;
      continue;
    }
    if (site.usable.empty()) {
      site.status = SiteStatus::TimingMargin;
      site.evidence.clear();
      auto slack = settings_.setupSlack.find(net.name);
      if (slack != settings_.setupSlack.end() && slack->second < settings_.setupMarginNs) {
        char text[96];
        std::snprintf(text, sizeof text, "setup slack %.4f ns inside margin %.4f ns", slack->second,
                      settings_.setupMarginNs);
        site.evidence = text;
      }
      for (const Variant& variant : site.variants) {
        if (!variant.blocker.empty()) continue;
        site.evidence += (site.evidence.empty() ? "" : "; ") + viaOf(tech_, variant).name + " adds";
        for (const auto& [layer, added] : variant.addedCa)
          if (added > 1e-6) site.evidence += " " + areaText(added) + " um2 " + tech_.layers[size_t(layer)].name;
        char delay[64];
        std::snprintf(delay, sizeof delay, " and %+.4f ps", variant.delayPs);
        if (variant.addsCoupling && variant.delayPs != 0) site.evidence += delay;
        for (const auto& [other, ps] : variant.charges) {
          if (other == site.net) continue;
          std::snprintf(delay, sizeof delay, ", %+.4f ps on ", ps);
          site.evidence += delay + design_.nets[size_t(other)].name;
        }
      }
      continue;
    }

    // legal variants left single: each is blocked by a budget or by swaps already made
    bool budget = false, timing = false;
    std::string reasons;
    for (int k : candidatesOfSite_[size_t(s)]) {
      const Variant& variant = variantOf(k);
      std::string name = viaOf(tech_, variant).name;
      int other = conflictWith(k);
      std::string reason;
      if (other >= 0) {
        const ViaSite& otherSite = sites_[size_t(candidates_[size_t(other)].site)];
        reason = name + " conflicts with the swap of " + siteText(tech_, design_, otherSite) + " to " +
                 viaOf(tech_, variantOf(other)).name;
      } else if (!fitsBudget(k)) {
        for (const auto& [layer, added] : variant.addedCa)
          if (added > 0 && added > remaining(layer) + 1e-12)
            reason = name + " adds " + areaText(added) + " um2 " + tech_.layers[size_t(layer)].name + ", budget " +
                     areaText(settings_.budget.at(layer)) + " with " + areaText(used_[layer]) + " used";
        for (const auto& [other, delay] : variant.charges)
          if (reason.empty() && delay > delayLeft(other) + 1e-9) {
            char text[160];
            std::snprintf(text, sizeof text, " adds %.4f ps to %s, whose swaps may add %.4f ps with %.4f ps used",
                          delay, design_.nets[size_t(other)].name.c_str(), allowance_.at(other), delayUsed_[other]);
            reason = name + text;
            timing = true;
          }
      } else {
        Rect offender;
        if (tryChoose(k, &offender)) {
          // a late fit: keep it, the recheck judges it again
          site.chosen = candidates_[size_t(k)].variant;
          site.status = SiteStatus::Swapped;
          site.evidence.clear();
          reasons.clear();
          break;
        }
        reason = name + " adjacent_cuts with the swaps made, cut at " + rectText(tech_, offender);
      }
      if (reason.find(" budget ") != std::string::npos) budget = true;
      reasons += (reasons.empty() ? "" : "; ") + reason;
    }
    if (site.status == SiteStatus::Swapped) continue;
    site.status = budget ? SiteStatus::CaBudget : timing ? SiteStatus::TimingMargin : SiteStatus::Blocked;
    site.evidence = reasons;
    for (const Variant& variant : site.variants)
      if (!variant.blocker.empty()) site.evidence += "; " + variant.blocker;
  }
}

}  // namespace

// RECHECK

std::vector<std::pair<int, std::string>> recheckSwaps(const Technology& tech, const Design& design,
                                                      const ShapeIndex& index, const std::vector<ViaSite>& sites) {
  std::vector<std::pair<int, std::string>> dropped;
  Rect extent = extentOf(design, sites);
  std::map<int, CutSet> cuts;
  for (const ViaSite& site : sites)
    if (!cuts.count(site.cutLayer)) cuts[site.cutLayer].init(extent, 2000);
  for (const ShapeRef& shape : index.shapes) {
    if (shape.kind == ShapeKind::Obstruction) continue;
    auto found = cuts.find(shape.layer);
    if (found != cuts.end()) found->second.add(shape.rect);
  }

  CheckerTiles tiles = checkerTiles(design);
  RectGrid accepted;
  accepted.init(extent, 5000);
  std::vector<int> acceptedSites;
  Coord reach = tech.toDbu(0.7);
  for (int s = 0; s < int(sites.size()); ++s) {
    const ViaSite& site = sites[size_t(s)];
    if (site.chosen < 0) continue;
    const Variant& variant = site.variants[size_t(site.chosen)];
    std::string reason;
    for (int id : accepted.query(variant.reach.bloated(reach))) {
      const ViaSite& other = sites[size_t(acceptedSites[size_t(id)])];
      if (pairConflict(tech, design, index, tiles, site, variant, other, other.variants[size_t(other.chosen)])) {
        reason = "spacing to the swap of " + siteText(tech, design, other);
        break;
      }
    }
    const Layer& cutLayer = tech.layers[size_t(site.cutLayer)];
    std::vector<int> ids;
    if (reason.empty() && cutLayer.adjacentCuts) {
      CutSet& set = cuts[site.cutLayer];
      bool dropped = variant.dropsOldCut && removeCut(set, oldCut(site));
      for (const Rect& cut : variant.addedCuts) ids.push_back(set.add(cut));
      Rect offender;
      if (!adjacentCutsHold(set, *cutLayer.adjacentCuts, ids, &offender)) {
        reason = "adjacent_cuts at " + rectText(tech, offender);
        for (int id : ids) set.remove(id);
        if (dropped) set.add(oldCut(site));
      }
    }
    if (!reason.empty()) {
      dropped.push_back({s, reason});
      continue;
    }
    accepted.insert(variant.reach, int(acceptedSites.size()));
    acceptedSites.push_back(s);
  }
  return dropped;
}

// PLAN

std::string statusReason(SiteStatus status) {
  switch (status) {
    case SiteStatus::Swapped: return "swapped";
    case SiteStatus::Excluded: return "excluded";
    case SiteStatus::NoLegalVariant: return "no_legal_variant";
    case SiteStatus::CaBudget: return "ca_budget";
    case SiteStatus::TimingMargin: return "timing_margin";
    case SiteStatus::Blocked: return "no_legal_variant";
  }
  return "no_legal_variant";
}

// One pass of the solver on a copy of the sites, with the swaps that fail the recheck taken out
std::vector<ViaSite> solveOnce(const Technology& tech, const Design& design, const ShapeIndex& index,
                               const Settings& settings, std::vector<ViaSite> sites, SolverStats& stats) {
  auto start = Clock::now();
  Solver solver(tech, design, index, settings, sites);
  solver.build();
  stats.buildSeconds += secondsSince(start);
  stats.candidates = solver.candidateCount();

  start = Clock::now();
  solver.greedy();
  stats.greedySeconds += secondsSince(start);
  stats.greedySwaps = int(std::count_if(solver.chosen().begin(), solver.chosen().end(), [](int k) { return k >= 0; }));

  start = Clock::now();
  stats.searchGain = solver.localSearch();
  stats.searchSeconds += secondsSince(start);

  start = Clock::now();
  stats.exactComponents = stats.exactImproved = stats.exactRejected = 0;
  stats.exactGain = solver.exact(stats);
  stats.exactSeconds += secondsSince(start);

  solver.explain();

  // every swap is judged again against the ones accepted before it
  stats.recheckDropped = 0;
  for (const auto& [s, reason] : recheckSwaps(tech, design, index, sites)) {
    ViaSite& site = sites[size_t(s)];
    site.evidence = viaOf(tech, site.variants[size_t(site.chosen)]).name + " failed the recheck: " + reason;
    site.chosen = -1;
    site.status = SiteStatus::Blocked;
    ++stats.recheckDropped;
  }

  stats.antennaDropped = 0;
  for (const auto& [s, reason] : antennaRecheck(tech, design, index, sites)) {
    ViaSite& site = sites[size_t(s)];
    site.evidence = viaOf(tech, site.variants[size_t(site.chosen)]).name + " " + reason;
    site.chosen = -1;
    site.status = SiteStatus::Blocked;
    ++stats.antennaDropped;
  }
  return sites;
}

std::map<int, double> estimatedCa(const std::vector<ViaSite>& sites) {
  std::map<int, double> estimate;
  for (const ViaSite& site : sites)
    if (site.chosen >= 0)
      for (const auto& [layer, added] : site.variants[size_t(site.chosen)].addedCa) estimate[layer] += added;
  return estimate;
}

Plan planSwaps(const Technology& tech, const Design& design, const ShapeIndex& index, const Settings& settings,
               std::vector<ViaSite> fresh) {
  Plan plan;

  // Swaps near each other add CA that none of them adds alone, so a plan that runs over is solved once more with
  // each such layer's budget less what its swaps added together beyond their own figures.
  Settings solving = settings;
  std::vector<ViaSite> sites;
  for (int attempt = 0; attempt < 2; ++attempt) {
    sites = solveOnce(tech, design, index, solving, fresh, plan.stats);
    auto start = Clock::now();
    plan.caUsed = planCaChange(tech, design, index, sites, settings.threads);
    plan.stats.planCaSeconds += secondsSince(start);
    plan.caEstimate = estimatedCa(sites);
    std::vector<int> over;
    for (const auto& [layer, budget] : settings.budget)
      if (plan.caUsed[layer] > budget + 1e-9) over.push_back(layer);
    if (over.empty() || attempt == 1) break;
    for (int layer : over)
      solving.budget[layer] =
          std::max(0.0, solving.budget[layer] - std::max(0.0, plan.caUsed[layer] - plan.caEstimate[layer]));
  }
  fresh.clear();

  // The plan's own change of CA is what the budget holds. Where it runs over, the swaps that add most to the layer
  // are taken back until the estimates cover the excess, and the plan is measured again.
  auto start = Clock::now();
  for (int round = 0;; ++round) {
    if (round > 0) {
      plan.caUsed = planCaChange(tech, design, index, sites, settings.threads);
      plan.caEstimate = estimatedCa(sites);
    }
    std::vector<std::pair<int, double>> over;
    for (const auto& [layer, budget] : settings.budget)
      if (plan.caUsed[layer] > budget + 1e-9) over.push_back({layer, plan.caUsed[layer] - budget});
    if (over.empty() || round == 20) break;
    for (const auto& [layer, excess] : over) {
      std::vector<int> spenders;
      for (int s = 0; s < int(sites.size()); ++s) {
        const ViaSite& site = sites[size_t(s)];
        if (site.chosen < 0) continue;
        auto added = site.variants[size_t(site.chosen)].addedCa.find(layer);
        if (added != site.variants[size_t(site.chosen)].addedCa.end() && added->second > 0) spenders.push_back(s);
      }
      auto addedOf = [&](int s) { return sites[size_t(s)].variants[size_t(sites[size_t(s)].chosen)].addedCa.at(layer); };
      std::stable_sort(spenders.begin(), spenders.end(), [&](int a, int b) { return addedOf(a) > addedOf(b); });
      double freed = 0;
      for (int s : spenders) {
        if (freed >= excess) break;
        ViaSite& site = sites[size_t(s)];
        double added = addedOf(s);
        freed += added;
        char text[256];
        std::snprintf(text, sizeof text,
                      " taken back: the plan adds %.4f um2 %s with its swaps measured together, budget %.4f, and "
                      "this swap adds %.4f",
                      plan.caUsed[layer], tech.layers[size_t(layer)].name.c_str(), settings.budget.at(layer), added);
        site.evidence = viaOf(tech, site.variants[size_t(site.chosen)]).name + text;
        site.chosen = -1;
        site.status = SiteStatus::CaBudget;
        ++plan.stats.caDropped;
      }
    }
  }
  plan.stats.planCaSeconds += secondsSince(start);

  // A site refused for a budget names the figures of the layers that refused it.
  std::map<int, std::string> summary;
  for (const auto& [layer, budget] : settings.budget) {
    char text[320];
    std::snprintf(text, sizeof text,
                  "; %s budget %.4f um2, the plan adds %.4f with its swaps measured together, %.4f measured one by one",
                  tech.layers[size_t(layer)].name.c_str(), budget, plan.caUsed[layer], plan.caEstimate[layer]);
    summary[layer] = text;
    if (solving.budget.at(layer) < budget) {
      std::snprintf(text, sizeof text, ", the swaps one by one held to %.4f", solving.budget.at(layer));
      summary[layer] += text;
    }
  }
  for (ViaSite& site : sites) {
    if (site.chosen >= 0 || site.status != SiteStatus::CaBudget) continue;
    std::string figures;
    for (const auto& [layer, text] : summary)
      if (site.evidence.find(" um2 " + tech.layers[size_t(layer)].name) != std::string::npos) figures += text;
    site.evidence += figures;
  }

  for (ViaSite& site : sites) {
    if (site.chosen < 0) continue;
    const Variant& variant = site.variants[size_t(site.chosen)];
    plan.swaps.push_back({design.nets[size_t(site.net)].name, site.at, tech.vias[size_t(site.oldVia)].name,
                          viaOf(tech, variant).name});
    if (variant.via < 0) {
      // A layout patched before already defines the vias that it uses, under the same names.
      const ViaDef& defined = variant.defined;
      auto known = tech.viaByName.find(defined.name);
      auto found = std::find_if(plan.definedVias.begin(), plan.definedVias.end(),
                                [&](const ViaDef& other) { return other.name == defined.name; });
      const ViaDef* earlier = known != tech.viaByName.end() ? &tech.vias[size_t(known->second)]
                              : found != plan.definedVias.end() ? &*found
                                                                : nullptr;
      if (!earlier) plan.definedVias.push_back(defined);
      else if (!sameShapes(*earlier, defined))
        throw InputError("the via name " + defined.name + " is taken by a via of other shapes");
    }
  }
  std::sort(plan.definedVias.begin(), plan.definedVias.end(),
            [](const ViaDef& a, const ViaDef& b) { return a.name < b.name; });
  plan.sites = std::move(sites);
  return plan;
}

Plan planVias(const Technology& tech, const Design& design, const ShapeIndex& index, const Settings& settings) {
  auto start = Clock::now();
  std::vector<ViaSite> sites = findSites(tech, design, index, settings);
  double evaluate = secondsSince(start);
  Plan plan = planSwaps(tech, design, index, settings, std::move(sites));
  plan.stats.evaluateSeconds = evaluate;
  plan.singleBefore = countSingleCutSignalVias(tech, design);
  plan.singleAfter = plan.singleBefore - int(plan.swaps.size());
  return plan;
}

}  // namespace lihir::vias
