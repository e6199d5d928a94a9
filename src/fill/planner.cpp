#include <algorithm>
#include <atomic>
#include <cmath>
#include <cstdio>
#include <limits>
#include <thread>

#include "fill/fill.h"

namespace lihir {

namespace {

// Oxide permittivity, fF/um, and the dielectric gap between metal levels; used only to rank candidates
constexpr double kPermittivity = 8.854e-3 * 4.1;
constexpr double kLevelGapUm = 0.6;
// A net this far outside the setup margin counts half as critical as one at the margin
constexpr double kSlackScaleNs = 0.2;
// What one round's edits may add to a setup and to a hold path, counted above the start's reserve
constexpr double kSetupRoundNs = 0.005;
constexpr double kHoldRoundNs = 0.005;
constexpr Coord kManufacturingGrid = 5;

// The planner's grid fill on every metal layer around a 30 um wire, kept the given distance from it on its own
// layer and the layers above and below, extracted by OpenRCX with the platform's rules (density notes). Grid shapes
// lie across the routing direction of their layer, so a wire along it couples almost only to fill over and under
// it, and a wire across it also to fill beside it.
constexpr std::pair<double, double> kAlongCoupling[] = {{0.0, 0.078}, {0.42, 0.009}};
constexpr std::pair<double, double> kAcrossCoupling[] = {{0.0, 0.110}, {0.42, 0.095}, {1.0, 0.050},
                                                         {2.0, 0.037}, {4.0, 0.037}, {5.0, 0.011}};

// Fill is charged to the nets beside it shape by shape, from the same table. Grid fill covers 10 / (5.6 x 2.6) of the
// area over a wire and 5 / 5.6 of a run beside it, and each table figure counts both sides of the wire.
constexpr double kGridCoverage = 10.0 / (5.6 * 2.6);
constexpr double kRunCoverage = 5.0 / 5.6;
constexpr double kOverlapPerUm = (kAlongCoupling[0].second - kAlongCoupling[1].second) / (2 * kGridCoverage);
constexpr double kFarPerUm = kAlongCoupling[1].second / (2 * kGridCoverage);
constexpr double kFringeReachUm = 0.42;  // next layer, beside the wire

// A top metal lies farther from its neighbours than the lower metals lie from each other (0.83 um of oxide from
// Metal5 to TopMetal1 and 3 um to TopMetal2, against 0.55 um), so its fill adds less over a wire and reaches farther
// beside it. Every pair with a top metal takes its own figure, in fF per um of wire covered, and the reach of its
// fade in um, from the table of scripts/fill_coupling.tcl, which the build turns into the rows below.
struct PairFigure {
  const char* wire;
  const char* fill;
  double perUm;
  double reachUm;
};
constexpr PairFigure kMeasuredPairs[] = {
#include "fill/coupling_pairs.inc"
};

bool topMetal(const std::string& name) { return name.rfind("TopMetal", 0) == 0; }

template <size_t N>
double interpolate(const std::pair<double, double> (&table)[N], double x) {
  if (x <= table[0].first) return table[0].second;
  for (size_t i = 0; i + 1 < N; ++i)
    if (x <= table[i + 1].first)
      return table[i].second +
             (table[i + 1].second - table[i].second) * (x - table[i].first) / (table[i + 1].first - table[i].first);
  return table[N - 1].second;
}

// The timing bar counts from the start's worst slack W, not from zero. The path list is the start's, with W on its
// worst path and, where W is positive, W plus the tolerance in its reserve. The margin reaches that far and what one
// round's edits may add to a path beyond it.
double marginOf(const Policy& policy, const PathList* paths, bool hold) {
  double margin = hold ? policy.holdMarginNs : policy.setupMarginNs;
  if (!paths) return margin;
  double worst = std::numeric_limits<double>::infinity();
  for (const TimingPath& path : paths->paths)
    if (path.hold == hold) worst = std::min(worst, path.slack);
  if (!std::isfinite(worst)) return margin;
  double reserve = hold ? paths->holdReserve : paths->setupReserve;
  return std::max(margin, reserve + std::min(0.0, worst) + (hold ? kHoldRoundNs : kSetupRoundNs));
}

// Calls the body once for every index below the count, spread over the threads. A body writes only what belongs to
// its own index, so the result does not depend on the thread count.
template <typename Body>
void forEachIndex(size_t count, int threads, const Body& body) {
  std::atomic<size_t> next{0};
  auto work = [&]() {
    for (size_t i = next++; i < count; i = next++) body(i);
  };
  std::vector<std::thread> pool;
  for (int t = 1; t < std::min<int>(threads, int(count)); ++t) pool.emplace_back(work);
  work();
  for (std::thread& thread : pool) thread.join();
}

Coord snapDown(Coord value) { return value - (((value % kManufacturingGrid) + kManufacturingGrid) % kManufacturingGrid); }

bool lessRect(const Rect& a, const Rect& b) {
  if (a.ylo != b.ylo) return a.ylo < b.ylo;
  if (a.xlo != b.xlo) return a.xlo < b.xlo;
  if (a.yhi != b.yhi) return a.yhi < b.yhi;
  return a.xhi < b.xhi;
}

struct Candidate {
  Rect rect;
  double cost = 0;
  std::vector<std::pair<int, double>> windows;  // window index, um2 inside it
  std::vector<std::pair<int, double>> charges;  // net, ps of fill delay
  bool chosen = false;
};

// What planning one metal layer changes, so that the layer can be planned again
struct LayerState {
  std::vector<Rect> placed;
  std::vector<std::vector<int>> bins;
  std::vector<PlannedShape> shapes;
  std::vector<double> fill, budget, free, budgetRoom, clockBudgetRoom;
  std::vector<std::string> log;
  double charged = 0;
  int refused = 0;
};

// Marks ids seen by one neighbour query; the grid returns an id once for every bin it spans. Every thread keeps marks
// of its own in the stamp's slot, so that candidates can be made on several threads at once.
class Stamp {
 public:
  explicit Stamp(int slot) : slot_(slot) {}
  void resize(size_t size) { size_ = size; }
  void next() { ++own().generation; }
  bool first(int id) {
    Marks& marks = own();
    if (marks.seen[size_t(id)] == marks.generation) return false;
    marks.seen[size_t(id)] = marks.generation;
    return true;
  }

 private:
  struct Marks {
    std::vector<unsigned> seen;
    unsigned generation = 0;
  };
  Marks& own() {
    thread_local Marks slots[2];
    Marks& marks = slots[slot_];
    if (marks.seen.size() < size_) marks.seen.resize(size_, 0);
    return marks;
  }

  int slot_;
  size_t size_ = 0;
};

struct DecapCandidate {
  DecapSwap swap;
  double delta[3] = {0, 0, 0};  // Activ, GatPoly, Metal1 in um2
  bool chosen = false;
};

class Planner {
 public:
  explicit Planner(const FillInputs& inputs)
      : in_(inputs),
        tech_(*inputs.tech),
        design_(*inputs.design),
        rules_(*inputs.rules),
        masters_(*inputs.masters),
        policy_(*inputs.policy) {}

  FillPlan run();

 private:
  double um(Coord value) const { return double(value) / double(design_.dbuPerMicron); }
  double um2(double value) const { return value / double(design_.dbuPerMicron) / double(design_.dbuPerMicron); }
  Coord dbu(double microns) const { return Coord(std::llround(microns * double(design_.dbuPerMicron))); }

  void setup();
  std::vector<double> fillShares();
  void computeKeepouts();
  void checkExistingFills();
  void buildWindows();
  double masterArea(int layer, const Rect& window) const;
  double defArea(int layer, const Rect& window, bool after) const;

  // Candidates and their windows
  void attachWindows(int layer, Candidate& candidate) const;
  std::vector<Rect> blockers(int layer, const Rect& area, const std::set<int>& ownFillers, bool componentBoxes,
                             bool activFill = true) const;
  const PairFigure& pairFigure(int wireLayer, int fillLayer) const;
  double couplingCost(int layer, const Rect& rect) const;
  std::vector<std::pair<int, double>> delayCharges(int layer, const Rect& rect) const;
  void assess(int layer, Candidate& candidate) const;
  bool affordable(const std::vector<std::pair<int, double>>& charges) const;
  void charge(const std::vector<std::pair<int, double>>& charges);
  std::vector<Candidate> gridCandidates(int layer, Coord offsetX = 0, Coord offsetY = 0,
                                        const std::vector<int>* within = nullptr);
  std::vector<Candidate> runCandidates();
  std::vector<Candidate> barCandidates();
  void fillLayer(int layer, std::vector<Candidate>& candidates);
  std::vector<Candidate> fillShifted(int layer);
  std::vector<Candidate> fillGaps(int layer);
  std::vector<Candidate> packWindows(int layer, const std::vector<int>& windows, double cellUm, const char* pass);
  void fillMetal(int layer);
  void planMetal(int layer, const std::vector<int>& packFirst);
  double shortfall(int layer, int& low) const;
  std::vector<int> shortWindows(int layer) const;
  void countFree(int layer, const std::vector<const std::vector<Candidate>*>& passes);
  LayerState save(int layer) const;
  void restore(int layer, const LayerState& state);
  bool takenBack(int layer, const Rect& rect) const { return removed_.count({layer, rect}) > 0; }

  // Filler runs and decaps
  void findRuns();
  std::vector<DecapCandidate> decapCandidates();
  std::string decapConflict(const DecapSwap& swap) const;
  char supplyOf(const ShapeRef& shape) const;
  void placeDecaps(std::vector<DecapCandidate>& decaps);

  std::vector<int> windowOrder(int layer) const;
  // technology layers of this metal and of the metals up to span layers above and below it
  std::vector<int> metalStack(int layer, int span = 1) const;
  bool keptOut(int net, int layer, int other) const;  // the net's keepout holds on the density layer from its own
  double target(const DensityWindow& window) const;
  double ceiling(const DensityWindow& window) const;

  const FillInputs& in_;
  const Technology& tech_;
  const Design& design_;
  const RuleSet& rules_;
  const MasterTable& masters_;
  const Policy& policy_;

  FillPlan plan_;
  ShapeIndex index_;
  BinGrid componentGrid_;
  BinGrid keptGrid_;  // shapes of nets with a keepout, by technology layer
  std::vector<int> techLayer_;     // density layer to technology layer, -1 for Activ
  std::vector<int> densityLayer_;  // technology layer to density layer, -1 for others
  std::vector<const MasterDensity*> componentDensity_;
  std::map<int, std::map<int, bool>> exactLef_;  // macro, density layer: LEF shapes hold exactly the GDS area
  std::vector<Coord> keepout_;                   // by net, database units, 0 for none
  std::vector<int> keepoutSpan_;                 // by net, metal layers above and below that the keepout covers
  int maxSpan_ = 1;                              // the widest span, for searches
  Coord maxKeepout_ = 0;                         // the widest keepout, for searches
  std::vector<double> criticality_;              // by net
  std::vector<double> budget_;                   // by net, ps of fill delay left, infinity for none
  std::vector<double> share_;                    // by net, ps that the fill could spend at the start
  std::vector<double> resistance_;               // by net, kohm
  std::vector<char> setupStage_, holdStage_;     // by net, a stage of a path inside the margin
  int budgeted_ = 0, refused_ = 0;
  double chargedPs_ = 0;
  std::set<std::pair<int, Rect>, bool (*)(const std::pair<int, Rect>&, const std::pair<int, Rect>&)> droppedShapes_{
      [](const std::pair<int, Rect>& a, const std::pair<int, Rect>& b) {
        return a.first != b.first ? a.first < b.first : lessRect(a.second, b.second);
      }};
  std::set<std::pair<int, Rect>, bool (*)(const std::pair<int, Rect>&, const std::pair<int, Rect>&)> removed_{
      droppedShapes_.key_comp()};  // by density layer
  std::vector<std::vector<int>> windowsOfLayer_;
  std::vector<std::vector<Rect>> placed_;  // chosen fill by density layer
  std::vector<std::vector<int>> runs_;     // filler components of each run, left to right
  BinGrid placedGrid_;                     // ids into placed_ of each layer
  mutable Stamp shapeStamp_{0}, componentStamp_{1};
  std::vector<char> fillerUsed_;           // by component, taken by a decap
  std::vector<double> freeArea_;           // by window, candidates left unused
  std::vector<double> budgetRoom_;         // by window, candidates that a budget refused, beside data nets
  std::vector<double> clockBudgetRoom_;    // and beside a clock net
  std::vector<char> clock_;                // by net
  std::vector<PairFigure> pairFigures_;    // by wire and fill density layer
};

// SETUP

std::vector<int> Planner::metalStack(int layer, int span) const {
  std::vector<int> levels;
  int first = densityLayerIndex("Metal1");
  for (int other = std::max(first, layer - span); other <= std::min(int(densityLayers().size()) - 1, layer + span); ++other)
    if (layer >= first && techLayer_[size_t(other)] >= 0) levels.push_back(techLayer_[size_t(other)]);
  return levels;
}

bool Planner::keptOut(int net, int layer, int other) const {
  return net >= 0 && other >= 0 && std::abs(other - layer) <= keepoutSpan_[size_t(net)];
}

void Planner::setup() {
  const std::vector<std::string>& names = densityLayers();
  techLayer_.assign(names.size(), -1);
  densityLayer_.assign(tech_.layers.size(), -1);
  for (size_t d = 0; d < names.size(); ++d) {
    auto found = tech_.layerByName.find(names[d]);
    if (found == tech_.layerByName.end()) continue;
    techLayer_[d] = found->second;
    densityLayer_[size_t(found->second)] = int(d);
  }
  for (int d = densityLayerIndex("Metal1"); d < int(names.size()); ++d)
    if (techLayer_[size_t(d)] < 0) throw InputError("technology LEF has no layer " + names[size_t(d)]);

  // Fill charges by pair of layers
  pairFigures_.assign(names.size() * names.size(), {"", "", 0.0, 0.0});
  for (size_t wire = 0; wire < names.size(); ++wire)
    for (size_t fill = 0; fill < names.size(); ++fill) {
      size_t apart = wire > fill ? wire - fill : fill - wire;
      PairFigure& figure = pairFigures_[wire * names.size() + fill];
      figure = {names[wire].c_str(), names[fill].c_str(), 0.0, 0.0};
      if (apart == 1) figure.perUm = kOverlapPerUm, figure.reachUm = kFringeReachUm;
      if (apart == 2) figure.perUm = kFarPerUm;
    }
  std::set<std::pair<size_t, size_t>> measured;
  for (const PairFigure& pair : kMeasuredPairs) {
    if (!topMetal(pair.wire) && !topMetal(pair.fill)) continue;
    int wire = densityLayerIndex(pair.wire), fill = densityLayerIndex(pair.fill);
    if (wire < 0 || fill < 0) continue;
    pairFigures_[size_t(wire) * names.size() + size_t(fill)] = pair;
    measured.insert({size_t(wire), size_t(fill)});
  }
  for (size_t wire = size_t(densityLayerIndex("Metal1")); wire < names.size(); ++wire)
    for (size_t fill = size_t(densityLayerIndex("Metal1")); fill < names.size(); ++fill) {
      size_t apart = wire > fill ? wire - fill : fill - wire;
      if ((apart == 1 || apart == 2) && (topMetal(names[wire]) || topMetal(names[fill])) && !measured.count({wire, fill}))
        throw InputError("the fill coupling table has no figure for " + names[fill] + " fill beside " + names[wire]);
    }

  // Every placed master must be measured, or its metal would read as empty
  componentDensity_.resize(design_.components.size());
  std::set<std::string> missing;
  for (size_t c = 0; c < design_.components.size(); ++c) {
    const Macro& master = tech_.macros[size_t(design_.components[c].macro)];
    componentDensity_[c] = masters_.find(master.name);
    if (!componentDensity_[c]) missing.insert(master.name);
  }
  if (!missing.empty()) {
    std::string list;
    for (const std::string& name : missing) list += (list.empty() ? "" : ", ") + name;
    throw InputError("master density table has no record of " + list);
  }

  index_.build(tech_, design_);
  shapeStamp_.resize(index_.shapes.size());
  componentStamp_.resize(design_.components.size());
  componentGrid_.init(design_.dieArea, 1, 20 * design_.dbuPerMicron);
  for (size_t c = 0; c < design_.components.size(); ++c)
    componentGrid_.insert(0, design_.components[c].bounds(tech_), int(c));

  // LEF shapes stand for the GDS only where their merged area matches the measured one
  std::set<int> usedMacros;
  for (const Component& component : design_.components) usedMacros.insert(component.macro);
  for (int macro : usedMacros) {
    const Macro& master = tech_.macros[size_t(macro)];
    Rect box{0, 0, master.width, master.height};
    for (size_t d = 0; d < names.size(); ++d) {
      if (techLayer_[d] < 0) continue;
      std::vector<Rect> rects;
      for (const MacroPin& pin : master.pins)
        for (const PinShape& shape : pin.shapes)
          if (shape.layer == techLayer_[d]) rects.push_back(shape.rect);
      for (const PinShape& shape : master.obstructions)
        if (shape.layer == techLayer_[d]) rects.push_back(shape.rect);
      double lefArea = um2(unionArea(rects, box));
      double gdsArea = masters_.area(master.name, names[d]);
      exactLef_[macro][int(d)] = std::fabs(lefArea - gdsArea) <= 0.005 * gdsArea + 1e-3;
    }
  }

  if (in_.forbid)
    for (const auto& [name, rect] : in_.forbid->removed) removed_.insert({densityLayerIndex(name), rect});

  placed_.assign(names.size(), {});
  placedGrid_.init(design_.dieArea, int(names.size()), 10 * design_.dbuPerMicron);
  fillerUsed_.assign(design_.components.size(), 0);
}

// KEEPOUTS

// Each net keeps the smallest share of path slack that any path gives it, in ps, less what the round's antenna edits
// and via swaps drew on it before the fill.
//
// The first stage of a path is the net below the last pin that launch and capture share. When a cell drives it and it
// is a clock net, that pin is the driver's output, and clock reconvergence pessimism removal gives back what fill adds
// to the driver's delay, so the net takes no share and no part of the total. A clock net that a port drives stays a
// stage, because a path that starts there has no common pin or only the port, where nothing is given back.
std::vector<double> Planner::fillShares() {
  std::vector<double> shares(design_.nets.size(), std::numeric_limits<double>::infinity());
  setupStage_.assign(design_.nets.size(), 0);
  holdStage_.assign(design_.nets.size(), 0);
  if (!in_.paths) return shares;
  std::set<std::string> unknown;
  double margins[2] = {marginOf(policy_, in_.paths, false), marginOf(policy_, in_.paths, true)};
  auto parting = [&](int n) {
    const NetTiming* timing = in_.timing ? in_.timing->net(design_.nets[size_t(n)].name) : nullptr;
    bool clock = design_.nets[size_t(n)].use == NetUse::Clock || (timing && timing->clock);
    return clock && timing && timing->driverResistance > 0;
  };
  for (const TimingPath& path : in_.paths->paths) {
    if (path.slack >= margins[path.hold]) continue;
    for (size_t i = 0; i < path.stages.size(); ++i) {
      int n = design_.net(path.stages[i].first);
      if (n < 0 || (i == 0 && parting(n))) continue;
      (path.hold ? holdStage_ : setupStage_)[size_t(n)] = 1;
    }
  }
  for (bool hold : {false, true})
    for (const auto& [name, share] : pathShares(*in_.paths, hold, [&](const std::string& net) {
           int n = design_.net(net);
           return n >= 0 && parting(n);
         })) {
      int n = design_.net(name);
      if (n < 0) {
        unknown.insert(name);
        continue;
      }
      shares[size_t(n)] = std::min(shares[size_t(n)], share);
    }
  if (!unknown.empty())
    plan_.log.push_back("path nets not in the layout " + std::to_string(unknown.size()) + ", first " + *unknown.begin());
  if (in_.spent)
    for (const auto& [name, delay] : *in_.spent) {
      int n = design_.net(name);
      if (n >= 0 && std::isfinite(shares[size_t(n)])) shares[size_t(n)] = std::max(0.0, shares[size_t(n)] - delay);
    }
  return shares;
}

void Planner::computeKeepouts() {
  KeepoutState& state = *in_.keepouts;
  keepout_.assign(design_.nets.size(), 0);
  keepoutSpan_.assign(design_.nets.size(), 1);
  maxSpan_ = int(densityLayers().size());
  criticality_.assign(design_.nets.size(), 1.0);
  const double coupling = kCouplingDistanceUm;
  std::vector<double> shares = fillShares();
  double setupMargin = marginOf(policy_, in_.paths, false);
  double holdMargin = marginOf(policy_, in_.paths, true);
  auto spanOf = [&](const std::string& reason) {
    if (reason == "widened") return int(densityLayers().size());
    if (reason == "setup_margin" || reason == "hold_margin") return policy_.keepoutLayers;
    return 1;
  };
  std::map<std::string, int> counts;

  // The export gives no drive resistance where a macro or a port drives a net, although fill on an SRAM output costs
  // about 2.3 ps per fF. Such a net is charged at the median resistance of the export, which is higher.
  std::vector<double> resistances;
  if (in_.timing)
    for (const NetTiming& timing : in_.timing->nets)
      if (timing.driverResistance > 0) resistances.push_back(timing.driverResistance);
  std::sort(resistances.begin(), resistances.end());
  double typicalResistance = resistances.empty() ? 0 : resistances[resistances.size() / 2];
  budget_.assign(design_.nets.size(), std::numeric_limits<double>::infinity());
  share_ = budget_;
  resistance_.assign(design_.nets.size(), 0);
  clock_.assign(design_.nets.size(), 0);

  for (size_t n = 0; n < design_.nets.size(); ++n) {
    const Net& net = design_.nets[n];
    if (net.special || net.isSupply()) {
      criticality_[n] = 0;
      continue;
    }
    const NetTiming* timing = in_.timing ? in_.timing->net(net.name) : nullptr;
    double distance = 0;
    std::string reason;
    int span = 1;
    auto raise = [&](double value, const char* why) {
      span = std::max(span, spanOf(why));
      if (value > distance) {
        distance = value;
        reason = why;
      }
    };

    // Clock nets are graded like data nets. Fill on a clock wire delays the launch of the paths below it, which
    // costs setup, and the capture, which costs hold. A clock net takes the slack of every register below it,
    // although fill on it costs a path only where the net lies below the point where launch and capture part, so
    // with a path list it keeps a margin's keepout only as a stage of a path inside that margin.
    bool clock = net.use == NetUse::Clock || (timing && timing->clock);
    clock_[n] = clock;
    bool setupRisk = timing && timing->setupSlack < setupMargin;
    bool holdRisk = clock && timing && timing->holdSlack < holdMargin;
    if (clock && in_.paths) {
      setupRisk = setupRisk && setupStage_[n];
      holdRisk = holdRisk && holdStage_[n];
    }
    if (policy_.dontTouchNets.count(net.name) || (timing && timing->dontTouch)) raise(coupling, "dont_touch");
    if (setupRisk) raise(policy_.setupKeepoutUm, "setup_margin");
    if (holdRisk) raise(policy_.setupKeepoutUm, "hold_margin");
    if (in_.forbid && in_.forbid->nets.count(net.name)) raise(coupling, "forbidden");

    // Fill near a net on a budgeted path is charged to its share shape by shape
    if (std::isfinite(shares[n])) {
      ++budgeted_;
      budget_[n] = shares[n];
      share_[n] = shares[n];
      resistance_[n] = timing && timing->driverResistance > 0 ? timing->driverResistance : typicalResistance;
    }

    // Keepouts only widen from round to round
    auto previous = state.nets.find(net.name);
    if (previous != state.nets.end() && previous->second.distanceUm >= distance) {
      distance = previous->second.distanceUm;
      reason = previous->second.reason;
      span = std::max(span, spanOf(reason));
    }
    if (state.widen.count(net.name)) raise(std::max(coupling, 2 * distance), "widened");
    if (distance > 0) {
      state.nets[net.name] = {net.name, distance, reason};
      keepout_[n] = dbu(distance);
      ++counts[reason];
    }
    // Extraction couples a wire to the nearest metal above and below, which may be fill several layers away where
    // the layers between are empty. The keepout of a net inside a margin therefore reaches the policy's layers, and
    // that of a net widened after it lost slack every metal layer.
    keepoutSpan_[n] = span;

    if (timing) {
      double excess = timing->setupSlack - setupMargin;
      if (clock) excess = std::min(excess, timing->holdSlack - holdMargin);
      criticality_[n] = std::isinf(excess) ? 0 : kSlackScaleNs / (kSlackScaleNs + std::max(0.0, excess));
    }
  }
  for (const std::string& name : state.widen)
    if (design_.net(name) < 0) throw InputError("asked to widen unknown net " + name);
  state.widen.clear();
  maxKeepout_ = keepout_.empty() ? 0 : *std::max_element(keepout_.begin(), keepout_.end());
  keptGrid_.init(design_.dieArea, int(tech_.layers.size()), 10 * design_.dbuPerMicron);
  for (size_t id = 0; id < index_.shapes.size(); ++id) {
    const ShapeRef& shape = index_.shapes[id];
    if (shape.net >= 0 && keepout_[size_t(shape.net)] > 0) keptGrid_.insert(shape.layer, shape.rect, int(id));
  }

  std::string summary = "keepouts";
  for (const auto& [why, count] : counts) summary += " " + why + " " + std::to_string(count);
  plan_.log.push_back(summary + ", nets on budgeted paths " + std::to_string(budgeted_));
}

// EXISTING FILL

void Planner::checkExistingFills() {
  std::map<std::string, int> reasons;
  for (size_t f = 0; f < design_.fills.size(); ++f) {
    const FillShape& fill = design_.fills[f];
    int layer = fill.layer >= 0 && fill.layer < int(densityLayer_.size()) ? densityLayer_[size_t(fill.layer)] : -1;
    if (layer < 0) continue;
    const FillRule* rule = rules_.fillRule(densityLayers()[size_t(layer)]);
    std::string why;

    if (in_.forbid)
      for (const auto& [name, rect] : in_.forbid->shapes)
        if (name == densityLayers()[size_t(layer)] && rect.overlaps(fill.rect)) why = "forbidden";
    if (takenBack(layer, fill.rect)) why = "forbidden";

    // Space to the layout as it is now, and keepouts that widened since the fill was placed
    Coord space = rule ? dbu(rule->spaceToNonFill) : 0;
    Coord reach = space + std::max(dbu(2 * kCouplingDistanceUm), maxKeepout_) + dbu(1);
    for (int level : metalStack(layer, maxSpan_)) {
      if (!why.empty()) break;
      (level == fill.layer ? index_.grid : keptGrid_).query(level, fill.rect.bloated(reach), [&](int id) {
        const ShapeRef& shape = index_.shapes[size_t(id)];
        if (shape.kind == ShapeKind::Fill || shape.layer != level || !why.empty()) return;
        Coord gap = distance(shape.rect, fill.rect);
        if (level == fill.layer && gap < space) why = "space";
        if (shape.net >= 0 && keepout_[size_t(shape.net)] > 0 && gap < keepout_[size_t(shape.net)] &&
            keptOut(shape.net, layer, densityLayer_[size_t(level)]))
          why = "keepout";
      });
    }
    // Fill that stays is charged first, so that new fill takes what its nets have left
    if (why.empty()) {
      std::vector<std::pair<int, double>> charges = delayCharges(layer, fill.rect);
      if (affordable(charges))
        charge(charges);
      else
        why = "budget";
    }
    if (!why.empty()) {
      droppedShapes_.insert({fill.layer, fill.rect});
      plan_.droppedFills.push_back(f);
      ++reasons[why];
    }
  }
  std::string summary = "existing fill " + std::to_string(design_.fills.size());
  for (const auto& [why, count] : reasons) summary += ", dropped for " + why + " " + std::to_string(count);
  plan_.log.push_back(summary);
}

// WINDOWS AND BASE DENSITY

double Planner::masterArea(int layer, const Rect& window) const {
  const std::string& name = densityLayers()[size_t(layer)];
  componentStamp_.next();
  double area = 0;
  componentGrid_.query(0, window, [&](int c) {
    if (!componentStamp_.first(c)) return;
    Rect box = design_.components[size_t(c)].bounds(tech_);
    Rect inside = box.intersection(window);
    if (inside.empty()) return;
    auto found = componentDensity_[size_t(c)]->area.find(name);
    if (found == componentDensity_[size_t(c)]->area.end()) return;
    area += found->second * inside.area() / box.area();
  });
  return area;
}

// DEF shapes count only where the masters' own LEF shapes of the layer do not lie, because the table already
// holds that metal
double Planner::defArea(int layer, const Rect& window, bool after) const {
  int level = techLayer_[size_t(layer)];
  if (level < 0) return 0;
  shapeStamp_.next();
  std::vector<Rect> all, cells;
  index_.grid.query(level, window, [&](int id) {
    if (!shapeStamp_.first(id)) return;
    const ShapeRef& shape = index_.shapes[size_t(id)];
    if (shape.layer != level || !shape.rect.overlaps(window)) return;
    if (after && shape.kind == ShapeKind::Fill && droppedShapes_.count({level, shape.rect})) return;
    all.push_back(shape.rect);
    if (shape.kind == ShapeKind::Pin || shape.kind == ShapeKind::Obstruction) cells.push_back(shape.rect);
  });
  return um2(unionArea(all, window) - unionArea(cells, window));
}

// Windows overlap, so the DEF's union is taken once for each cell of the grid that all window edges of a layer
// form, and each window sums its cells
void Planner::buildWindows() {
  size_t layerCount = densityLayers().size();
  windowsOfLayer_.assign(layerCount, {});
  for (size_t r = 0; r < rules_.density.size(); ++r) {
    const DensityRule& rule = rules_.density[r];
    int layer = densityLayerIndex(rule.layer);
    std::vector<Rect> rects = rule.global ? std::vector<Rect>{design_.dieArea}
                                          : densityWindows(design_.dieArea, dbu(rule.windowUm), dbu(rule.stepUm));
    for (const Rect& rect : rects) {
      DensityWindow window;
      window.rule = int(r);
      window.layer = layer;
      window.rect = rect;
      window.areaUm2 = um2(rect.area());
      window.minPct = rule.minPct;
      window.maxPct = rule.maxPct;
      windowsOfLayer_[size_t(layer)].push_back(int(plan_.windows.size()));
      plan_.windows.push_back(window);
    }
  }

  for (size_t layer = 0; layer < layerCount; ++layer) {
    if (windowsOfLayer_[layer].empty()) continue;
    std::vector<Coord> xs, ys;
    for (int w : windowsOfLayer_[layer]) {
      const Rect& rect = plan_.windows[size_t(w)].rect;
      xs.insert(xs.end(), {rect.xlo, rect.xhi});
      ys.insert(ys.end(), {rect.ylo, rect.yhi});
    }
    std::sort(xs.begin(), xs.end());
    xs.erase(std::unique(xs.begin(), xs.end()), xs.end());
    std::sort(ys.begin(), ys.end());
    ys.erase(std::unique(ys.begin(), ys.end()), ys.end());
    bool droppedHere = false;
    for (const auto& entry : droppedShapes_)
      if (entry.first == techLayer_[layer]) droppedHere = true;

    std::vector<std::vector<std::pair<double, double>>> cells(xs.size(), std::vector<std::pair<double, double>>(ys.size()));
    for (size_t i = 0; i + 1 < xs.size(); ++i)
      for (size_t j = 0; j + 1 < ys.size(); ++j) {
        Rect cell{xs[i], ys[j], xs[i + 1], ys[j + 1]};
        double before = defArea(int(layer), cell, false);
        cells[i][j] = {before, droppedHere ? defArea(int(layer), cell, true) : before};
      }
    for (int w : windowsOfLayer_[layer]) {
      DensityWindow& window = plan_.windows[size_t(w)];
      size_t i0 = size_t(std::lower_bound(xs.begin(), xs.end(), window.rect.xlo) - xs.begin());
      size_t i1 = size_t(std::lower_bound(xs.begin(), xs.end(), window.rect.xhi) - xs.begin());
      size_t j0 = size_t(std::lower_bound(ys.begin(), ys.end(), window.rect.ylo) - ys.begin());
      size_t j1 = size_t(std::lower_bound(ys.begin(), ys.end(), window.rect.yhi) - ys.begin());
      double masters = masterArea(int(layer), window.rect);
      window.baseBefore = window.baseAfter = masters;
      for (size_t i = i0; i < i1; ++i)
        for (size_t j = j0; j < j1; ++j) {
          window.baseBefore += cells[i][j].first;
          window.baseAfter += cells[i][j].second;
        }
    }
  }
}

double Planner::target(const DensityWindow& window) const {
  return window.minPct > 0 ? window.minPct + policy_.densityMarginPct : 0;
}

double Planner::ceiling(const DensityWindow& window) const {
  return window.maxPct < 100 ? window.maxPct - policy_.densityMarginPct : 100;
}

// Smaller windows first, so that the global and 800 um rules see the fill that the local windows needed
std::vector<int> Planner::windowOrder(int layer) const {
  std::vector<int> order = windowsOfLayer_[size_t(layer)];
  std::stable_sort(order.begin(), order.end(), [&](int a, int b) {
    const DensityWindow& wa = plan_.windows[size_t(a)];
    const DensityWindow& wb = plan_.windows[size_t(b)];
    if (wa.areaUm2 != wb.areaUm2) return wa.areaUm2 < wb.areaUm2;
    return lessRect(wa.rect, wb.rect);
  });
  return order;
}

// BLOCKERS AND COST

void Planner::attachWindows(int layer, Candidate& candidate) const {
  for (int w : windowsOfLayer_[size_t(layer)]) {
    Rect inside = candidate.rect.intersection(plan_.windows[size_t(w)].rect);
    if (!inside.empty()) candidate.windows.push_back({w, um2(inside.area())});
  }
}

// Rectangles that a fill shape of the layer must not overlap, already grown by the space each needs
std::vector<Rect> Planner::blockers(int layer, const Rect& area, const std::set<int>& ownFillers,
                                    bool componentBoxes, bool activFill) const {
  const std::string& name = densityLayers()[size_t(layer)];
  const FillRule& rule = *rules_.fillRule(name);
  Coord space = dbu(rule.spaceToNonFill);
  Coord fillSpace = dbu(rule.spaceToFill);
  std::vector<Rect> result;

  // Front end: cells and macros, and Activ fill for GatPoly
  int level = techLayer_[size_t(layer)];
  bool frontEnd = layer <= densityLayerIndex("GatPoly");
  if (frontEnd || componentBoxes) {
    componentStamp_.next();
    componentGrid_.query(0, area.bloated(space), [&](int c) {
      if (!componentStamp_.first(c)) return;
      Rect box = design_.components[size_t(c)].bounds(tech_).bloated(space);
      if (box.overlaps(area)) result.push_back(box);
    });
  }
  if (layer == densityLayerIndex("GatPoly") && activFill) {
    int activ = densityLayerIndex("Activ");
    std::set<int> seen;
    placedGrid_.query(activ, area.bloated(space), [&](int id) {
      Rect grown = placed_[size_t(activ)][size_t(id)].bloated(space);
      if (seen.insert(id).second && grown.overlaps(area)) result.push_back(grown);
    });
  }

  // Metal: every shape of the layer, keepouts of the layers next to it, and macros whose LEF misses metal
  if (!frontEnd) {
    Coord reach = space + std::max(dbu(2 * kCouplingDistanceUm), maxKeepout_) + dbu(1);
    for (int other : metalStack(layer, maxSpan_)) {
      shapeStamp_.next();
      (other == level ? index_.grid : keptGrid_).query(other, area.bloated(reach), [&](int id) {
        if (!shapeStamp_.first(id)) return;
        const ShapeRef& shape = index_.shapes[size_t(id)];
        if (shape.layer != other) return;
        Coord keep = shape.net >= 0 ? keepout_[size_t(shape.net)] : 0;
        Coord grow = 0;
        if (other == level) {
          if (shape.kind == ShapeKind::Fill) {
            if (droppedShapes_.count({level, shape.rect})) return;
            grow = fillSpace;
          } else {
            if ((shape.kind == ShapeKind::Pin || shape.kind == ShapeKind::Obstruction) && ownFillers.count(shape.owner))
              return;
            grow = std::max(space, keep);
          }
        } else {
          if (keep == 0 || !keptOut(shape.net, layer, densityLayer_[size_t(other)])) return;
          grow = keep;
        }
        Rect grown = shape.rect.bloated(grow);
        if (grown.overlaps(area)) result.push_back(grown);
      });
    }
    componentStamp_.next();
    componentGrid_.query(0, area.bloated(space), [&](int c) {
      if (!componentStamp_.first(c)) return;
      const Component& component = design_.components[size_t(c)];
      if (componentDensity_[size_t(c)]->area.count(name) == 0) return;
      auto exact = exactLef_.find(component.macro);
      if (exact != exactLef_.end() && exact->second.at(layer)) return;
      Rect box = component.bounds(tech_).bloated(space);
      if (box.overlaps(area)) result.push_back(box);
    });
  }

  // Fill placed in this run, once even where it spans several bins
  std::vector<int> seenPlaced;
  placedGrid_.query(layer, area.bloated(fillSpace), [&](int id) { seenPlaced.push_back(id); });
  std::sort(seenPlaced.begin(), seenPlaced.end());
  seenPlaced.erase(std::unique(seenPlaced.begin(), seenPlaced.end()), seenPlaced.end());
  for (int id : seenPlaced) {
    Rect grown = placed_[size_t(layer)][size_t(id)].bloated(fillSpace);
    if (grown.overlaps(area)) result.push_back(grown);
  }

  if (in_.forbid)
    for (const auto& [forbidLayer, rect] : in_.forbid->shapes)
      if (forbidLayer == name && rect.overlaps(area)) result.push_back(rect);

  // Die edge
  Rect inner = design_.dieArea.bloated(-space);
  if (area.xlo < inner.xlo) result.push_back({area.xlo - 1, area.ylo - 1, inner.xlo, area.yhi + 1});
  if (area.xhi > inner.xhi) result.push_back({inner.xhi, area.ylo - 1, area.xhi + 1, area.yhi + 1});
  if (area.ylo < inner.ylo) result.push_back({area.xlo - 1, area.ylo - 1, area.xhi + 1, inner.ylo});
  if (area.yhi > inner.yhi) result.push_back({area.xlo - 1, inner.yhi, area.xhi + 1, area.yhi + 1});
  return result;
}

// Coupling of a fill shape to signal nets within the coupling distance, weighted by each net's criticality
double Planner::couplingCost(int layer, const Rect& rect) const {
  int level = techLayer_[size_t(layer)];
  if (level < 0 || layer <= densityLayerIndex("GatPoly")) return 0;
  double thickness = tech_.layers[size_t(level)].thickness > 0 ? tech_.layers[size_t(level)].thickness : 0.5;
  Coord reach = dbu(kCouplingDistanceUm);
  double cost = 0;
  for (int other : metalStack(layer)) {
    shapeStamp_.next();
    index_.grid.query(other, rect.bloated(reach), [&](int id) {
      if (!shapeStamp_.first(id)) return;
      const ShapeRef& shape = index_.shapes[size_t(id)];
      if (shape.layer != other || shape.net < 0 || criticality_[size_t(shape.net)] == 0) return;
      double capacitance = 0;
      if (other == level) {
        Coord gap = distance(shape.rect, rect);
        Coord run = parallelRun(shape.rect, rect);
        if (gap <= 0 || gap > reach || run <= 0) return;
        capacitance = kPermittivity * thickness * um(run) / um(gap);
      } else {
        Rect over = shape.rect.intersection(rect);
        if (over.empty()) return;
        double scale = pairFigure(densityLayer_[size_t(other)], layer).perUm / kOverlapPerUm;
        capacitance = kPermittivity * um2(over.area()) / kLevelGapUm * scale;
      }
      cost += capacitance * criticality_[size_t(shape.net)];
    });
  }
  return cost;
}

const PairFigure& Planner::pairFigure(int wireLayer, int fillLayer) const {
  return pairFigures_[size_t(wireLayer) * densityLayers().size() + size_t(fillLayer)];
}

// Driver delay that a fill shape adds to each budgeted net near it: over or under a wire on the next layer or two
// layers away, by the figure of the pair and fading out at its reach beside the wire, and beside it on the same layer
// where the long sides face, as the table's jog does. OpenRCX sees no coupling to the short side of a shape.
std::vector<std::pair<int, double>> Planner::delayCharges(int layer, const Rect& rect) const {
  std::vector<std::pair<int, double>> charges;
  if (budgeted_ == 0 || layer <= densityLayerIndex("GatPoly")) return charges;
  Coord lateral = dbu(kCouplingDistanceUm);
  bool fillAlongX = rect.width() >= rect.height(), fillAlongY = rect.height() >= rect.width();
  for (int other : metalStack(layer, 2)) {
    int apart = std::abs(densityLayer_[size_t(other)] - layer);
    const PairFigure& figure = pairFigure(densityLayer_[size_t(other)], layer);
    Coord reach = dbu(figure.reachUm);
    shapeStamp_.next();
    index_.grid.query(other, rect.bloated(apart == 0 ? lateral : reach + 1), [&](int id) {
      if (!shapeStamp_.first(id)) return;
      const ShapeRef& shape = index_.shapes[size_t(id)];
      if (shape.layer != other || shape.net < 0 || shape.kind == ShapeKind::Fill) return;
      if (!std::isfinite(budget_[size_t(shape.net)])) return;
      bool wireAlongX = shape.rect.width() >= shape.rect.height();
      Coord gap = distance(shape.rect, rect);
      Coord covered = wireAlongX ? std::min(shape.rect.xhi, rect.xhi) - std::max(shape.rect.xlo, rect.xlo)
                                 : std::min(shape.rect.yhi, rect.yhi) - std::max(shape.rect.ylo, rect.ylo);
      if (covered <= 0) return;
      double capacitance = 0;
      if (apart == 0) {
        bool facing = wireAlongX ? fillAlongX : fillAlongY;
        if (!facing || gap <= 0 || gap >= lateral) return;
        capacitance = (interpolate(kAcrossCoupling, um(gap)) - kAcrossCoupling[std::size(kAcrossCoupling) - 1].second) /
                      (2 * kRunCoverage) * um(covered);
      } else {
        if (gap > 0 && gap >= reach) return;
        double fade = gap > 0 ? 1.0 - double(gap) / double(reach) : 1.0;
        capacitance = figure.perUm * fade * um(covered);
      }
      double delay = capacitance * resistance_[size_t(shape.net)];
      auto found = std::find_if(charges.begin(), charges.end(), [&](const auto& c) { return c.first == shape.net; });
      if (found == charges.end())
        charges.push_back({shape.net, delay});
      else
        found->second += delay;
    });
  }
  return charges;
}

void Planner::assess(int layer, Candidate& candidate) const {
  candidate.cost = couplingCost(layer, candidate.rect);
  candidate.charges = delayCharges(layer, candidate.rect);
}

bool Planner::affordable(const std::vector<std::pair<int, double>>& charges) const {
  for (const auto& [net, delay] : charges)
    if (delay > budget_[size_t(net)]) return false;
  return true;
}

void Planner::charge(const std::vector<std::pair<int, double>>& charges) {
  for (const auto& [net, delay] : charges) {
    budget_[size_t(net)] -= delay;
    chargedPs_ += delay;
  }
}

// Largest piece of the shape that clears every blocker, cut greedily
bool clearOf(Rect& piece, const std::vector<Rect>& blocked, Coord minWidth) {
  for (size_t guard = 0; guard < 4 * blocked.size() + 4; ++guard) {
    const Rect* hit = nullptr;
    for (const Rect& rect : blocked)
      if (rect.overlaps(piece)) {
        hit = &rect;
        break;
      }
    if (!hit) return true;
    Rect options[4] = {{piece.xlo, piece.ylo, hit->xlo, piece.yhi},
                       {hit->xhi, piece.ylo, piece.xhi, piece.yhi},
                       {piece.xlo, piece.ylo, piece.xhi, hit->ylo},
                       {piece.xlo, hit->yhi, piece.xhi, piece.yhi}};
    Rect best;
    bool found = false;
    for (Rect option : options) {
      option.xlo = snapDown(option.xlo + kManufacturingGrid - 1);
      option.ylo = snapDown(option.ylo + kManufacturingGrid - 1);
      option.xhi = snapDown(option.xhi);
      option.yhi = snapDown(option.yhi);
      if (option.width() < minWidth || option.height() < minWidth) continue;
      if (!found || option.area() > best.area()) {
        best = option;
        found = true;
      }
    }
    if (!found) return false;
    piece = best;
  }
  return false;
}

// The grid starts at the lower left corner of the die, moved by the offset; within limits it to those windows
std::vector<Candidate> Planner::gridCandidates(int layer, Coord offsetX, Coord offsetY, const std::vector<int>* within) {
  const FillRule& rule = *rules_.fillRule(densityLayers()[size_t(layer)]);
  Coord width = dbu(rule.width), height = dbu(rule.height);
  Coord pitchX = width + dbu(rule.spaceToFill), pitchY = height + dbu(rule.spaceToFill);
  Coord minWidth = dbu(rule.minWidth);
  Rect inner = design_.dieArea.bloated(-dbu(rule.spaceToNonFill));
  bool metal1 = layer == densityLayerIndex("Metal1");
  std::vector<Coord> ys;
  for (Coord y = snapDown(inner.ylo + offsetY + kManufacturingGrid - 1); y + minWidth <= inner.yhi; y += pitchY)
    ys.push_back(y);

  // Rows on threads, joined in order
  std::vector<std::vector<Candidate>> rows(ys.size());
  forEachIndex(ys.size(), in_.threads, [&](size_t row) {
    Coord y = ys[row];
    for (Coord x = snapDown(inner.xlo + offsetX + kManufacturingGrid - 1); x + minWidth <= inner.xhi; x += pitchX) {
      Rect piece{x, y, std::min(x + width, inner.xhi), std::min(y + height, inner.yhi)};
      if (within && std::none_of(within->begin(), within->end(), [&](int w) {
            return plan_.windows[size_t(w)].rect.contains(piece);
          }))
        continue;
      std::vector<Rect> blocked = blockers(layer, piece, {}, metal1);
      if (!clearOf(piece, blocked, minWidth) || takenBack(layer, piece)) continue;
      Candidate candidate;
      candidate.rect = piece;
      assess(layer, candidate);
      attachWindows(layer, candidate);
      rows[row].push_back(candidate);
    }
  });
  std::vector<Candidate> candidates;
  for (std::vector<Candidate>& row : rows)
    candidates.insert(candidates.end(), std::make_move_iterator(row.begin()), std::make_move_iterator(row.end()));
  return candidates;
}

// GatPoly fill across each Activ fill square, with the end cap over Activ:filler that GFil.j asks
std::vector<Candidate> Planner::barCandidates() {
  int gatPoly = densityLayerIndex("GatPoly");
  const FillRule& rule = *rules_.fillRule("GatPoly");
  Coord endCap = dbu(0.18);
  Coord height = dbu(rule.height);
  std::vector<Candidate> candidates;
  for (const Rect& square : placed_[size_t(densityLayerIndex("Activ"))]) {
    if (square.height() < height || square.width() + 2 * endCap > dbu(rule.maxWidth)) continue;
    Coord middle = snapDown((square.ylo + square.yhi) / 2);
    Rect bar{square.xlo - endCap, middle - height / 2, square.xhi + endCap, middle - height / 2 + height};
    Rect piece = bar;
    if (!clearOf(piece, blockers(gatPoly, bar, {}, false, false), dbu(rule.minWidth)) || !(piece == bar) ||
        takenBack(gatPoly, bar))
      continue;
    Candidate candidate;
    candidate.rect = bar;
    attachWindows(gatPoly, candidate);
    candidates.push_back(candidate);
  }
  return candidates;
}

// FILLER RUNS

void Planner::findRuns() {
  std::map<Coord, std::vector<int>> rows;
  for (size_t c = 0; c < design_.components.size(); ++c) {
    const Component& component = design_.components[c];
    if (component.status == PlacementStatus::Unplaced) continue;
    const Macro& master = tech_.macros[size_t(component.macro)];
    if (master.isBlock()) continue;
    rows[component.bounds(tech_).ylo].push_back(int(c));
  }
  runs_.clear();
  for (auto& [y, members] : rows) {
    std::sort(members.begin(), members.end(), [&](int a, int b) {
      return design_.components[size_t(a)].bounds(tech_).xlo < design_.components[size_t(b)].bounds(tech_).xlo;
    });
    std::vector<int> run;
    Coord end = 0;
    for (int c : members) {
      const Component& component = design_.components[size_t(c)];
      const Macro& master = tech_.macros[size_t(component.macro)];
      Rect box = component.bounds(tech_);
      bool filler = policy_.isFillerCell(master.name);
      if (!filler || (!run.empty() && box.xlo != end)) {
        if (!run.empty()) runs_.push_back(run);
        run.clear();
      }
      if (filler) {
        run.push_back(c);
        end = box.xhi;
      }
    }
    if (!run.empty()) runs_.push_back(run);
  }
}

std::vector<Candidate> Planner::runCandidates() {
  int layer = densityLayerIndex("Metal1");
  const FillRule& rule = *rules_.fillRule("Metal1");
  Coord space = dbu(rule.spaceToNonFill), fillSpace = dbu(rule.spaceToFill);
  Coord minWidth = dbu(rule.minWidth), maxWidth = dbu(rule.maxWidth);
  int level = techLayer_[size_t(layer)];
  std::vector<Candidate> candidates;

  for (const std::vector<int>& fullRun : runs_) {
    // Decaps split a run into pieces
    std::vector<std::vector<int>> pieces(1);
    for (int c : fullRun) {
      if (fillerUsed_[size_t(c)]) {
        if (!pieces.back().empty()) pieces.emplace_back();
      } else {
        pieces.back().push_back(c);
      }
    }
    for (const std::vector<int>& run : pieces) {
      if (run.empty()) continue;
      Rect box = design_.components[size_t(run.front())].bounds(tech_);
      box.xhi = design_.components[size_t(run.back())].bounds(tech_).xhi;

      // Free band between the fillers' own Metal1, the rails
      std::vector<std::pair<Coord, Coord>> taken;
      for (int c : run) {
        const Component& component = design_.components[size_t(c)];
        const Macro& master = tech_.macros[size_t(component.macro)];
        auto addShape = [&](const PinShape& shape) {
          if (shape.layer != level) return;
          Rect rect = transform(shape.rect, master.width, master.height, component.origin, component.orient);
          taken.push_back({rect.ylo - space, rect.yhi + space});
        };
        for (const MacroPin& pin : master.pins)
          for (const PinShape& shape : pin.shapes) addShape(shape);
        for (const PinShape& shape : master.obstructions) addShape(shape);
      }
      std::sort(taken.begin(), taken.end());
      Coord bandLo = 0, bandHi = 0, cursor = box.ylo;
      auto consider = [&](Coord lo, Coord hi) {
        lo = snapDown(lo + kManufacturingGrid - 1);
        hi = snapDown(hi);
        if (hi - lo > bandHi - bandLo) {
          bandLo = lo;
          bandHi = hi;
        }
      };
      for (const auto& [lo, hi] : taken) {
        if (lo > cursor) consider(cursor, std::min(lo, box.yhi));
        cursor = std::max(cursor, hi);
      }
      if (cursor < box.yhi) consider(cursor, box.yhi);
      if (bandHi - bandLo < minWidth) continue;
      if (bandHi - bandLo > maxWidth) bandHi = bandLo + maxWidth;

      // Cut the band where neighbours, wires and keepouts reach into it
      Rect strip{box.xlo, bandLo, box.xhi, bandHi};
      std::set<int> own(run.begin(), run.end());
      std::vector<std::pair<Coord, Coord>> cuts;
      for (const Rect& rect : blockers(layer, strip, own, false)) cuts.push_back({rect.xlo, rect.xhi});
      std::sort(cuts.begin(), cuts.end());
      std::vector<std::pair<Coord, Coord>> free;
      Coord x = strip.xlo;
      for (const auto& [lo, hi] : cuts) {
        if (lo > x) free.push_back({x, std::min(lo, strip.xhi)});
        x = std::max(x, hi);
      }
      if (x < strip.xhi) free.push_back({x, strip.xhi});

      for (auto [lo, hi] : free) {
        lo = snapDown(lo + kManufacturingGrid - 1);
        hi = snapDown(hi);
        Coord length = hi - lo;
        if (length < minWidth) continue;
        Coord count = (length + fillSpace + maxWidth + fillSpace - 1) / (maxWidth + fillSpace);
        Coord width = snapDown((length - (count - 1) * fillSpace) / count);
        if (width < minWidth) continue;
        for (Coord i = 0; i < count; ++i) {
          Candidate candidate;
          Coord start = lo + i * (width + fillSpace);
          candidate.rect = {start, bandLo, start + width, bandHi};
          if (takenBack(layer, candidate.rect)) continue;
          assess(layer, candidate);
          attachWindows(layer, candidate);
          candidates.push_back(candidate);
        }
      }
    }
  }
  return candidates;
}

// FILLING ONE LAYER

void Planner::fillLayer(int layer, std::vector<Candidate>& candidates) {
  std::sort(candidates.begin(), candidates.end(), [](const Candidate& a, const Candidate& b) {
    if (a.cost != b.cost) return a.cost < b.cost;
    return lessRect(a.rect, b.rect);
  });
  std::map<int, std::vector<int>> byWindow;
  for (size_t i = 0; i < candidates.size(); ++i)
    for (const auto& [w, area] : candidates[i].windows)
      if (plan_.windows[size_t(w)].rect.contains(candidates[i].rect)) byWindow[w].push_back(int(i));

  auto fits = [&](const Candidate& candidate) {
    for (const auto& [w, area] : candidate.windows) {
      const DensityWindow& window = plan_.windows[size_t(w)];
      if (100.0 * (window.baseAfter + window.fill + area) / window.areaUm2 > ceiling(window)) return false;
    }
    return true;
  };

  Coord fillSpace = dbu(rules_.fillRule(densityLayers()[size_t(layer)])->spaceToFill);
  for (int w : windowOrder(layer)) {
    DensityWindow& window = plan_.windows[size_t(w)];
    double goal = target(window) / 100.0 * window.areaUm2;
    for (int i : byWindow[w]) {
      if (window.baseAfter + window.fill >= goal) break;
      Candidate& candidate = candidates[size_t(i)];
      if (candidate.chosen || !fits(candidate)) continue;
      if (!affordable(candidate.charges)) {
        ++refused_;
        continue;
      }

      // Earlier choices may now crowd this candidate
      bool clash = false;
      placedGrid_.query(layer, candidate.rect.bloated(fillSpace), [&](int id) {
        if (placed_[size_t(layer)][size_t(id)].bloated(fillSpace).overlaps(candidate.rect)) clash = true;
      });
      if (clash) continue;

      candidate.chosen = true;
      charge(candidate.charges);
      placedGrid_.insert(layer, candidate.rect, int(placed_[size_t(layer)].size()));
      placed_[size_t(layer)].push_back(candidate.rect);
      plan_.shapes.push_back({layer, candidate.rect});
      for (const auto& [other, area] : candidate.windows) plan_.windows[size_t(other)].fill += area;
    }
  }
}

// Fill taken back leaves a full grid of forbidden shapes with gaps narrower than any fill shape, so windows still
// short after the grid get candidates on the grid moved by half a pitch across, up and both
std::vector<Candidate> Planner::fillShifted(int layer) {
  std::vector<int> short_ = shortWindows(layer);
  if (short_.empty()) return {};
  const FillRule& rule = *rules_.fillRule(densityLayers()[size_t(layer)]);
  Coord halfX = snapDown((dbu(rule.width) + dbu(rule.spaceToFill)) / 2);
  Coord halfY = snapDown((dbu(rule.height) + dbu(rule.spaceToFill)) / 2);
  std::vector<Candidate> candidates;
  for (auto [x, y] : {std::pair<Coord, Coord>{halfX, 0}, {0, halfY}, {halfX, halfY}}) {
    std::vector<Candidate> more = gridCandidates(layer, x, y, &short_);
    candidates.insert(candidates.end(), more.begin(), more.end());
  }
  fillLayer(layer, candidates);
  int chosen = 0;
  double area = 0;
  for (const Candidate& candidate : candidates)
    if (candidate.chosen) {
      ++chosen;
      area += um2(candidate.rect.area());
    }
  char text[160];
  std::snprintf(text, sizeof text, " shifted grid candidates %zu, chosen %d with %.1f um2 in %zu short windows",
                candidates.size(), chosen, area, short_.size());
  plan_.log.push_back(densityLayers()[size_t(layer)] + text);
  return candidates;
}

// The grid keeps one piece of each pitch cell, cut around the first blockers it meets, and in routed areas most of
// the room lies between those pieces. Windows still short after the shifted grids are therefore rasterised at
// 0.1 um, and every free cell of the raster, bottom to top, anchors the largest rectangle within the shape's width
// limits that clears the blockers and the rectangles already found
std::vector<Candidate> Planner::fillGaps(int layer) {
  return packWindows(layer, shortWindows(layer), 0.1, "gap");
}

std::vector<Candidate> Planner::packWindows(int layer, const std::vector<int>& windows, double cellUm,
                                            const char* pass) {
  const FillRule& rule = *rules_.fillRule(densityLayers()[size_t(layer)]);
  const Coord cell = dbu(cellUm);
  const int minCells = int((dbu(rule.minWidth) + cell - 1) / cell);
  const int maxCells = int(dbu(rule.maxWidth) / cell);
  const int halo = int((dbu(rule.spaceToFill) + cell - 1) / cell);
  Rect inner = design_.dieArea.bloated(-dbu(rule.spaceToNonFill));
  bool metal1 = layer == densityLayerIndex("Metal1");
  std::vector<Candidate> result;
  if (minCells < 1 || maxCells < minCells) return result;

  int windowsFilled = 0;
  std::vector<unsigned char> blocked;
  std::vector<int> prefix;
  for (int w : windowOrder(layer)) {
    const DensityWindow& window = plan_.windows[size_t(w)];
    if (std::find(windows.begin(), windows.end(), w) == windows.end()) continue;
    if (window.baseAfter + window.fill >= target(window) / 100.0 * window.areaUm2) continue;
    Rect area = window.rect.intersection(inner);
    if (area.empty()) continue;
    area.xlo = snapDown(area.xlo + kManufacturingGrid - 1);
    area.ylo = snapDown(area.ylo + kManufacturingGrid - 1);
    const int columns = int(area.width() / cell), rows = int(area.height() / cell);
    if (columns < minCells || rows < minCells) continue;

    // Blocked cells, with a prefix sum for quick rejection
    blocked.assign(size_t(columns) * size_t(rows), 0);
    for (const Rect& rect : blockers(layer, area, {}, metal1)) {
      int i0 = int(std::max<Coord>(0, (rect.xlo - area.xlo) / cell));
      int i1 = int(std::min<Coord>(columns, (rect.xhi - area.xlo + cell - 1) / cell));
      int j0 = int(std::max<Coord>(0, (rect.ylo - area.ylo) / cell));
      int j1 = int(std::min<Coord>(rows, (rect.yhi - area.ylo + cell - 1) / cell));
      for (int j = j0; j < j1; ++j)
        std::fill(blocked.begin() + long(j) * columns + i0, blocked.begin() + long(j) * columns + std::max(i0, i1), 1);
    }
    // The sum runs along each row and then up each column, rows and then bands of columns on threads.
    prefix.resize(size_t(columns + 1) * size_t(rows + 1));
    auto at = [&](int i, int j) -> int& { return prefix[size_t(j) * size_t(columns + 1) + size_t(i)]; };
    std::fill(prefix.begin(), prefix.begin() + columns + 1, 0);
    forEachIndex(size_t(rows), in_.threads, [&](size_t row) {
      int j = int(row), sum = 0;
      at(0, j + 1) = 0;
      for (int i = 0; i < columns; ++i) at(i + 1, j + 1) = sum += blocked[size_t(j) * columns + i];
    });
    constexpr int band = 256;
    forEachIndex(size_t(columns / band + 1), in_.threads, [&](size_t index) {
      int from = 1 + int(index) * band, to = std::min(columns, from + band - 1);
      for (int j = 2; j <= rows; ++j)
        for (int i = from; i <= to; ++i) at(i, j) += at(i, j - 1);
    });
    auto clear = [&](int i, int j, int width, int height) {
      return at(i + width, j + height) - at(i, j + height) - at(i + width, j) + at(i, j) == 0;
    };

    size_t first = result.size();
    for (int j = 0; j + minCells <= rows; ++j)
      for (int i = 0; i + minCells <= columns; ++i) {
        if (blocked[size_t(j) * columns + i] || !clear(i, j, minCells, minCells)) continue;

        // Free height of each column from the anchor up, then the widest area over them
        int bestWidth = 0, bestHeight = 0;
        int limit = std::numeric_limits<int>::max();
        for (int k = 0; k < maxCells && i + k < columns; ++k) {
          int height = 0;
          while (height < std::min(maxCells, limit) && j + height < rows &&
                 !blocked[size_t(j + height) * columns + size_t(i + k)])
            ++height;
          limit = std::min(limit, height);
          if (limit < minCells) break;
          if ((k + 1) >= minCells && (k + 1) * limit > bestWidth * bestHeight) {
            bestWidth = k + 1;
            bestHeight = limit;
          }
        }
        if (bestWidth == 0) continue;

        Rect rect{area.xlo + i * cell, area.ylo + j * cell, area.xlo + (i + bestWidth) * cell,
                  area.ylo + (j + bestHeight) * cell};
        for (int jj = std::max(0, j - halo); jj < std::min(rows, j + bestHeight + halo); ++jj)
          std::fill(blocked.begin() + long(jj) * columns + std::max(0, i - halo),
                    blocked.begin() + long(jj) * columns + std::min(columns, i + bestWidth + halo), 1);

        // A shape taken back is not placed again, but its room is, by a shape one cell shorter. The raster is the
        // same in every round, so the same shape would otherwise come back and leave the room empty.
        if (takenBack(layer, rect)) {
          if (bestHeight > minCells)
            rect.yhi -= cell;
          else if (bestWidth > minCells)
            rect.xhi -= cell;
          if (takenBack(layer, rect) || (bestHeight == minCells && bestWidth == minCells)) continue;
        }
        Candidate candidate;
        candidate.rect = rect;
        assess(layer, candidate);
        attachWindows(layer, candidate);
        result.push_back(candidate);
      }

    // Choose for this window before the next one is rasterised, so that it sees the fill placed here
    std::vector<Candidate> mine(result.begin() + long(first), result.end());
    fillLayer(layer, mine);
    std::copy(mine.begin(), mine.end(), result.begin() + long(first));
    ++windowsFilled;
  }
  if (windowsFilled) {
    int chosen = 0;
    double placedArea = 0;
    for (const Candidate& candidate : result)
      if (candidate.chosen) {
        ++chosen;
        placedArea += um2(candidate.rect.area());
      }
    char text[160];
    std::snprintf(text, sizeof text, " %s candidates %zu, chosen %d with %.1f um2 in %d short windows", pass,
                  result.size(), chosen, placedArea, windowsFilled);
    plan_.log.push_back(densityLayers()[size_t(layer)] + text);
  }
  return result;
}

// Room left is what a further pass could still place, each candidate clear of placed fill and of the others. Room
// that a net's fill delay budget refused is counted apart, beside a clock net or beside data nets only.
void Planner::countFree(int layer, const std::vector<const std::vector<Candidate>*>& passes) {
  Coord fillSpace = dbu(rules_.fillRule(densityLayers()[size_t(layer)])->spaceToFill);
  BinGrid spare;
  spare.init(design_.dieArea, 1, 10 * design_.dbuPerMicron);
  std::vector<Rect> taken;
  for (const std::vector<Candidate>* pass : passes)
    for (const Candidate& candidate : *pass) {
      if (candidate.chosen) continue;
      Rect reach = candidate.rect.bloated(fillSpace);
      bool clash = false;
      placedGrid_.query(layer, reach, [&](int id) { clash = clash || placed_[size_t(layer)][size_t(id)].overlaps(reach); });
      spare.query(0, reach, [&](int id) { clash = clash || taken[size_t(id)].overlaps(reach); });
      if (clash) continue;
      spare.insert(0, candidate.rect, int(taken.size()));
      taken.push_back(candidate.rect);
      std::vector<double>* room = &freeArea_;
      for (const auto& [net, delay] : candidate.charges)
        if (delay > budget_[size_t(net)] && room != &clockBudgetRoom_)
          room = clock_[size_t(net)] ? &clockBudgetRoom_ : &budgetRoom_;
      for (const auto& [w, area] : candidate.windows) (*room)[size_t(w)] += area;
    }
}

// METAL LAYERS

LayerState Planner::save(int layer) const {
  LayerState state;
  state.placed = placed_[size_t(layer)];
  state.bins = placedGrid_.bins[size_t(layer)];
  state.shapes = plan_.shapes;
  for (const DensityWindow& window : plan_.windows) state.fill.push_back(window.fill);
  state.budget = budget_;
  state.free = freeArea_;
  state.budgetRoom = budgetRoom_;
  state.clockBudgetRoom = clockBudgetRoom_;
  state.log = plan_.log;
  state.charged = chargedPs_;
  state.refused = refused_;
  return state;
}

void Planner::restore(int layer, const LayerState& state) {
  placed_[size_t(layer)] = state.placed;
  placedGrid_.bins[size_t(layer)] = state.bins;
  plan_.shapes = state.shapes;
  for (size_t w = 0; w < plan_.windows.size(); ++w) plan_.windows[w].fill = state.fill[w];
  budget_ = state.budget;
  freeArea_ = state.free;
  budgetRoom_ = state.budgetRoom;
  clockBudgetRoom_ = state.clockBudgetRoom;
  plan_.log = state.log;
  chargedPs_ = state.charged;
  refused_ = state.refused;
}

std::vector<int> Planner::shortWindows(int layer) const {
  std::vector<int> windows;
  for (int w : windowsOfLayer_[size_t(layer)]) {
    const DensityWindow& window = plan_.windows[size_t(w)];
    if (window.baseAfter + window.fill < target(window) / 100.0 * window.areaUm2) windows.push_back(w);
  }
  return windows;
}

// Area still missing to the targets of the layer's windows, and the number of windows below their limit
double Planner::shortfall(int layer, int& low) const {
  double missing = 0;
  low = 0;
  for (int w : windowsOfLayer_[size_t(layer)]) {
    const DensityWindow& window = plan_.windows[size_t(w)];
    missing += std::max(0.0, target(window) / 100.0 * window.areaUm2 - window.baseAfter - window.fill);
    if (window.status(true) == "low") ++low;
  }
  return missing;
}

// Metal1 first fills between the rails of filler runs, and every metal layer then fills on the grid, on the shifted
// grids and in the gaps that are left. In a routed window the grid keeps one cut piece of each pitch cell, so a window
// that stays short is packed from the raster instead. The layer is planned again with those windows packed first, and
// the plan that leaves fewer windows below their limit, or less area short of the targets, is kept.
void Planner::fillMetal(int layer) {
  LayerState before = save(layer);
  planMetal(layer, {});
  std::vector<int> short_ = shortWindows(layer);
  if (short_.empty()) return;

  int gridLow = 0, packedLow = 0;
  double gridShort = shortfall(layer, gridLow);
  LayerState grid = save(layer);
  restore(layer, before);
  planMetal(layer, short_);
  double packedShort = shortfall(layer, packedLow);
  bool better = packedLow < gridLow || (packedLow == gridLow && packedShort < gridShort);
  if (!better) restore(layer, grid);
  char text[200];
  std::snprintf(text, sizeof text,
                " packed %zu short windows first: below the limit %d against %d, %.1f um2 short against %.1f, %s",
                short_.size(), packedLow, gridLow, packedShort, gridShort, better ? "kept" : "grid kept");
  plan_.log.push_back(densityLayers()[size_t(layer)] + text);
}

void Planner::planMetal(int layer, const std::vector<int>& packFirst) {
  // The raster of a packed window is finer, because every blocker rounds out to it and routed room is narrow
  std::vector<Candidate> packed = packWindows(layer, packFirst, 0.05, "packed");
  std::vector<Candidate> candidates;
  if (layer == densityLayerIndex("Metal1")) candidates = runCandidates();
  size_t runs = candidates.size();
  std::vector<Candidate> grid = gridCandidates(layer);
  candidates.insert(candidates.end(), grid.begin(), grid.end());
  plan_.log.push_back(densityLayers()[size_t(layer)] + (runs ? " run candidates " + std::to_string(runs) + "," : "") +
                      " grid candidates " + std::to_string(grid.size()));
  fillLayer(layer, candidates);
  std::vector<Candidate> shifted = fillShifted(layer);
  std::vector<Candidate> gaps = fillGaps(layer);
  countFree(layer, {&packed, &candidates, &shifted, &gaps});
}

// DECAPS

char Planner::supplyOf(const ShapeRef& shape) const {
  auto useOf = [](NetUse use) { return use == NetUse::Power ? 'P' : use == NetUse::Ground ? 'G' : 0; };
  if (shape.net >= 0 && shape.kind != ShapeKind::Pin) return useOf(design_.nets[size_t(shape.net)].use);
  if (shape.kind == ShapeKind::Pin && shape.owner >= 0) {
    if (shape.net >= 0 && design_.nets[size_t(shape.net)].isSupply()) return useOf(design_.nets[size_t(shape.net)].use);
    const Component& component = design_.components[size_t(shape.owner)];
    const Macro& master = tech_.macros[size_t(component.macro)];
    for (const MacroPin& pin : master.pins)
      for (const PinShape& pinShape : pin.shapes)
        if (pinShape.layer == shape.layer &&
            transform(pinShape.rect, master.width, master.height, component.origin, component.orient) == shape.rect)
          return pin.use == PinUse::Power ? 'P' : pin.use == PinUse::Ground ? 'G' : 0;
  }
  return 0;
}

// M1.b holds when no other Metal1 lies closer to the decap's Metal1 than the spacing table asks, and only the
// same supply touches it
std::string Planner::decapConflict(const DecapSwap& swap) const {
  int level = techLayer_[size_t(densityLayerIndex("Metal1"))];
  const Layer& metal = tech_.layers[size_t(level)];
  const Macro& master = tech_.macros[size_t(tech_.macro(swap.decapCell))];
  std::set<int> own(swap.fillers.begin(), swap.fillers.end());
  Coord fillSpace = dbu(rules_.fillRule("Metal1")->spaceToNonFill);
  std::string conflict;
  for (const MacroPin& pin : master.pins) {
    char supply = pin.use == PinUse::Power ? 'P' : pin.use == PinUse::Ground ? 'G' : 0;
    for (const PinShape& pinShape : pin.shapes) {
      if (pinShape.layer != level) continue;
      Rect rect = transform(pinShape.rect, master.width, master.height, swap.origin, swap.orient);
      Coord reach = std::max(fillSpace, metal.minSpacing) + dbu(1.0);
      shapeStamp_.next();
      index_.grid.query(level, rect.bloated(reach), [&](int id) {
        if (!conflict.empty() || !shapeStamp_.first(id)) return;
        const ShapeRef& shape = index_.shapes[size_t(id)];
        if (shape.layer != level) return;
        if ((shape.kind == ShapeKind::Pin || shape.kind == ShapeKind::Obstruction) && own.count(shape.owner)) return;
        Coord gap = distance(rect, shape.rect);
        std::string what;
        if (shape.kind == ShapeKind::Pin || shape.kind == ShapeKind::Obstruction)
          what = "next to " + tech_.macros[size_t(design_.components[size_t(shape.owner)].macro)].name;
        else if (shape.kind == ShapeKind::Fill)
          what = "Metal1 fill";
        else if (shape.kind == ShapeKind::Special)
          what = "special wire";
        else if (shape.kind == ShapeKind::Via)
          what = "via";
        else
          what = "signal wire";
        if (shape.kind == ShapeKind::Fill) {
          if (gap < fillSpace && !droppedShapes_.count({level, shape.rect})) conflict = "MFil.c " + what;
          return;
        }
        // Shapes of the same supply join through the rails into one polygon, so their gaps are notches of the
        // library's own drawing and are left to it
        bool sameSupply = supply != 0 && supplyOf(shape) == supply;
        if (sameSupply) return;
        if (gap == 0) {
          conflict = "short " + what;
          return;
        }
        Coord width = std::max(std::min(rect.width(), rect.height()), std::min(shape.rect.width(), shape.rect.height()));
        Coord required = std::max(metal.minSpacing, metal.spacingTable.lookup(width, parallelRun(rect, shape.rect)));
        if (gap < required) conflict = "M1.b " + what;
      });
    }
  }
  return conflict;
}

std::vector<DecapCandidate> Planner::decapCandidates() {
  std::vector<std::pair<int, Coord>> cells;  // macro, width, widest first
  for (const std::string& name : policy_.decapCells) {
    auto found = tech_.macroByName.find(name);
    if (found == tech_.macroByName.end()) throw InputError("decap cell " + name + " is not in the LEF");
    if (!masters_.find(name)) throw InputError("master density table has no record of decap cell " + name);
    cells.push_back({found->second, tech_.macros[size_t(found->second)].width});
  }
  std::sort(cells.begin(), cells.end(), [](const auto& a, const auto& b) { return a.second > b.second; });

  std::vector<DecapCandidate> result;
  for (const std::vector<int>& run : runs_) {
    size_t i = 0;
    while (i < run.size()) {
      bool taken = false;
      for (const auto& [macro, width] : cells) {
        Coord sum = 0;
        size_t j = i;
        while (j < run.size() && sum < width) sum += design_.components[size_t(run[j++])].bounds(tech_).width();
        if (sum != width) continue;
        const Component& first = design_.components[size_t(run[i])];
        const Macro& decap = tech_.macros[size_t(macro)];
        if (decap.height != first.bounds(tech_).height()) continue;

        DecapCandidate candidate;
        candidate.swap.fillers.assign(run.begin() + long(i), run.begin() + long(j));
        candidate.swap.decapCell = decap.name;
        Rect box = first.bounds(tech_);
        box.xhi = box.xlo + width;
        candidate.swap.box = box;
        candidate.swap.orient = first.orient;
        candidate.swap.origin = {box.xlo, box.ylo};
        std::string conflict = decapConflict(candidate.swap);
        if (!conflict.empty()) {
          ++plan_.decapRejections[conflict];
          continue;
        }
        const char* layers[3] = {"Activ", "GatPoly", "Metal1"};
        for (int k = 0; k < 3; ++k) {
          candidate.delta[k] = masters_.area(decap.name, layers[k]);
          for (int c : candidate.swap.fillers)
            candidate.delta[k] -= masters_.area(tech_.macros[size_t(design_.components[size_t(c)].macro)].name, layers[k]);
        }
        result.push_back(candidate);
        i = j;
        taken = true;
        break;
      }
      if (!taken) ++i;
    }
  }
  return result;
}

void Planner::placeDecaps(std::vector<DecapCandidate>& decaps) {
  const int layers[3] = {densityLayerIndex("Activ"), densityLayerIndex("GatPoly"), densityLayerIndex("Metal1")};
  auto effect = [&](const DecapCandidate& decap, int w) {
    const DensityWindow& window = plan_.windows[size_t(w)];
    Rect inside = decap.swap.box.intersection(window.rect);
    if (inside.empty()) return 0.0;
    int k = window.layer == layers[0] ? 0 : window.layer == layers[1] ? 1 : window.layer == layers[2] ? 2 : -1;
    return k < 0 ? 0.0 : decap.delta[k] * inside.area() / decap.swap.box.area();
  };
  std::vector<int> affected;
  for (int k = 0; k < 3; ++k)
    for (int w : windowsOfLayer_[size_t(layers[k])]) affected.push_back(w);

  for (int k = 0; k < 2; ++k) {
    for (int w : windowOrder(layers[k])) {
      DensityWindow& window = plan_.windows[size_t(w)];
      double goal = target(window) / 100.0 * window.areaUm2;
      for (DecapCandidate& decap : decaps) {
        if (window.baseAfter + window.fill >= goal) break;
        if (decap.chosen || !window.rect.contains(decap.swap.box) || decap.delta[k] <= 0) continue;
        bool fits = true;
        for (int other : affected) {
          const DensityWindow& check = plan_.windows[size_t(other)];
          double added = effect(decap, other);
          if (added > 0 && 100.0 * (check.baseAfter + check.fill + added) / check.areaUm2 > ceiling(check)) fits = false;
        }
        if (!fits) continue;
        decap.chosen = true;
        for (int c : decap.swap.fillers) fillerUsed_[size_t(c)] = 1;
        for (int other : affected) plan_.windows[size_t(other)].baseAfter += effect(decap, other);
      }
    }
  }

  int serial = 0;
  for (DecapCandidate& decap : decaps) {
    if (!decap.chosen) continue;
    std::string name;
    do name = "lihir_decap_" + std::to_string(serial++);
    while (design_.component(name) >= 0);
    decap.swap.instance = name;
    plan_.decaps.push_back(decap.swap);
  }
}

// PLAN

FillPlan Planner::run() {
  setup();
  computeKeepouts();
  checkExistingFills();
  buildWindows();
  freeArea_.assign(plan_.windows.size(), 0);
  budgetRoom_.assign(plan_.windows.size(), 0);
  clockBudgetRoom_.assign(plan_.windows.size(), 0);
  if (rules_.fill.empty()) return plan_;
  for (const char* name : {"Activ", "GatPoly", "Metal1"})
    if (!rules_.fillRule(name)) throw InputError(std::string("rule file has no fill record for ") + name);
  findRuns();

  int activ = densityLayerIndex("Activ"), gatPoly = densityLayerIndex("GatPoly"), metal1 = densityLayerIndex("Metal1");
  auto planned = [&](int layer) { return rules_.fillRule(densityLayers()[size_t(layer)]) != nullptr; };

  // Front end outside the cells first, decaps for what is left
  if (planned(activ)) {
    std::vector<Candidate> candidates = gridCandidates(activ);
    fillLayer(activ, candidates);
    std::vector<Candidate> shifted = fillShifted(activ);
    countFree(activ, {&candidates, &shifted});
  }
  if (planned(gatPoly)) {
    std::vector<Candidate> bars = barCandidates();
    fillLayer(gatPoly, bars);
    std::vector<Candidate> candidates = gridCandidates(gatPoly);
    fillLayer(gatPoly, candidates);
    std::vector<Candidate> shifted = fillShifted(gatPoly);
    countFree(gatPoly, {&bars, &candidates, &shifted});
  }
  std::vector<DecapCandidate> decaps = decapCandidates();
  placeDecaps(decaps);

  // Decaps that the flow placed, judged by the same M1.b check
  std::map<std::string, int> placedConflicts;
  int placedDecaps = 0;
  for (size_t c = 0; c < design_.components.size(); ++c) {
    const Component& component = design_.components[c];
    const Macro& master = tech_.macros[size_t(component.macro)];
    if (!policy_.isDecapCell(master.name)) continue;
    ++placedDecaps;
    DecapSwap swap;
    swap.fillers = {int(c)};
    swap.decapCell = master.name;
    swap.origin = component.origin;
    swap.orient = component.orient;
    swap.box = component.bounds(tech_);
    std::string conflict = decapConflict(swap);
    if (!conflict.empty()) ++placedConflicts[conflict];
  }
  std::string survey = "decaps placed before " + std::to_string(placedDecaps);
  for (const auto& [reason, count] : placedConflicts) survey += ", " + reason + " " + std::to_string(count);
  plan_.log.push_back(survey);
  plan_.log.push_back("decap sites " + std::to_string(decaps.size()) + ", swapped " + std::to_string(plan_.decaps.size()));

  for (int layer = metal1; layer < int(densityLayers().size()); ++layer) {
    if (!planned(layer)) continue;
    int before = refused_;
    fillMetal(layer);
    if (budgeted_)
      plan_.log.push_back(densityLayers()[size_t(layer)] + " candidates refused by a budget " +
                          std::to_string(refused_ - before));
  }

  if (budgeted_) {
    char text[160];
    std::snprintf(text, sizeof text, "fill delay charged %.1f ps over %d budgeted nets, candidates refused %d",
                  chargedPs_, budgeted_, refused_);
    plan_.log.push_back(text);
    for (size_t n = 0; n < design_.nets.size(); ++n)
      if (std::isfinite(share_[n]) && share_[n] - budget_[n] > 0) plan_.charges[design_.nets[n].name] = share_[n] - budget_[n];
  }

  // Targets left, with the free area that remained
  for (DecapCandidate& decap : decaps)
    if (!decap.chosen)
      for (size_t w = 0; w < plan_.windows.size(); ++w) {
        const DensityWindow& window = plan_.windows[w];
        Rect inside = decap.swap.box.intersection(window.rect);
        int k = window.layer == activ ? 0 : window.layer == gatPoly ? 1 : -1;
        if (k >= 0 && !inside.empty() && decap.delta[k] > 0)
          freeArea_[w] += decap.delta[k] * inside.area() / decap.swap.box.area();
      }
  for (size_t w = 0; w < plan_.windows.size(); ++w) {
    const DensityWindow& window = plan_.windows[w];
    double density = window.densityPct(true);
    if (density >= target(window) && density <= ceiling(window)) continue;
    plan_.unfixed.push_back({int(w), freeArea_[w], budgetRoom_[w], clockBudgetRoom_[w]});
  }
  std::sort(plan_.shapes.begin(), plan_.shapes.end(), [](const PlannedShape& a, const PlannedShape& b) {
    return a.layer != b.layer ? a.layer < b.layer : lessRect(a.rect, b.rect);
  });
  return plan_;
}

}  // namespace

FillPlan planFill(const FillInputs& inputs) {
  Planner planner(inputs);
  return planner.run();
}

}  // namespace lihir
