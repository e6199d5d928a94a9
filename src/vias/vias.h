#pragma once

#include <map>
#include <set>
#include <string>
#include <vector>

#include "core/model.h"

namespace lihir::vias {

// SETTINGS

struct Settings {
  std::set<std::string> clockNets;     // flagged clock by the timing export
  std::set<std::string> dontTouchNets;
  std::map<std::string, double> setupSlack;  // net to slow setup slack in ns, absent is unconstrained
  double setupMarginNs = 0;
  double roundDelayNs = 0.005;  // what one round's edits may add to a setup path, counted above the start's reserve
  std::map<int, double> budget;  // metal layer to short-CA budget in um2, absent is unlimited
  int exactLimit = 40;           // largest component, in variants, that CP-SAT solves
  double exactSeconds = 2;       // deterministic time limit of one CP-SAT component
  int searchPasses = 4;
  int threads = 1;               // for judging the variants and the solver's parallel stages
  bool definedVias = false;      // also try double cuts that the DEF defines, drawn for each site
  Coord definedReach = 1500;     // farthest second cut of a defined via from the first, database units
  int definedPerSite = 4;        // legal defined variants kept for each site
  int definedBelow = 3;          // defined vias only at sites with fewer legal technology variants
  std::set<std::string> forbidden;  // swaps taken back before, by forbiddenKey

  // timing of the nets inside the setup margin
  std::map<std::string, double> viaResistance;  // technology via to its LEF RESISTANCE in ohm
  struct Drive {
    double resistance = 0;  // kohm
    double load = 0;        // fF
  };
  std::map<std::string, Drive> drive;  // net to its driver and load at slow
  std::map<std::string, std::map<std::string, double>> sinkSlack;  // net to instance/pin to setup slack in ns
  std::map<std::string, double> delayShare;  // net to its share of path slack above the reserve, ps
  std::map<std::string, double> spent;       // net to the ps that the round's antenna edits drew on its share
};

// Key of one swap in Settings::forbidden: net name, cut layer, origin and new via. The new via kAnyVia forbids
// every variant at the site.
std::string forbiddenKey(const std::string& net, int cutLayer, Point at, const std::string& newVia);
inline const std::string kAnyVia = "*";

// SITES AND VARIANTS

struct Variant {
  int via = -1;                   // technology via, -1 for a via defined in the DEF
  ViaDef defined;                 // a DEF-defined via, shapes relative to the site
  std::vector<Rect> addedCuts;    // cuts beyond the site's own cut, design coordinates
  bool dropsOldCut = false;       // a defined via whose two cuts both replace the site's own
  std::vector<FillShape> metal;   // both metal layers, design coordinates
  Rect reach;                     // bounds of every shape of the variant
  std::string blocker;            // first rule that fails against the layout, empty when legal
  std::map<int, double> addedCa;  // metal layer to short CA added in a window around the variant, um2
  double caTotal = 0;
  double excessArea = 0;          // um2 of new metal beyond the net's own metal
  bool addsCoupling = false;      // adds short CA, so its new metal comes within defect reach of another net
  double delayPs = 0;             // estimated setup delay change at the net's critical sinks, when budgeted
  std::vector<std::pair<int, double>> charges;  // net, ps of setup delay that the swap adds to it, budgeted nets only
};

enum class SiteStatus { Swapped, Excluded, NoLegalVariant, CaBudget, TimingMargin, Blocked };

struct ViaSite {
  int net = -1;
  int viaIndex = -1;  // into Net::vias
  int cutLayer = -1;
  Point at;
  int oldVia = -1;
  std::vector<FillShape> oldShapes;  // the single-cut via as drawn
  std::vector<Variant> variants;
  std::vector<int> usable;           // variants that are legal and allowed by timing
  bool excluded = false;             // clock or dont-touch net
  std::string excludedReason;        // clock_net or dont_touch
  int chosen = -1;                   // variant index, -1 when left single
  SiteStatus status = SiteStatus::Blocked;
  std::string evidence;
};

// What the swaps of a round may add to each net that a swap would charge, in ps: half of what the antenna edits left
// of its share, or nothing for a net inside the setup margin without a share
std::map<int, double> swapAllowances(const Design& design, const Settings& settings, const std::vector<ViaSite>& sites);

struct SolverStats {
  int candidates = 0;
  int components = 0;
  int exactComponents = 0;
  int exactImproved = 0;
  int exactRejected = 0;  // CP-SAT answers that the solver state refused
  int exactSolves = 0;    // components solved with the budgets' caps, one after another
  int greedySwaps = 0;
  int searchGain = 0;
  int exactGain = 0;
  int recheckDropped = 0;
  int caDropped = 0;  // taken back when the plan's own CA ran over a budget
  int antennaDropped = 0;  // taken out when a net's swaps together broke an antenna ratio
  double evaluateSeconds = 0;
  double buildSeconds = 0;
  double greedySeconds = 0;
  double searchSeconds = 0;
  double exactSeconds = 0;
  double planCaSeconds = 0;
};

struct Plan {
  std::vector<ViaSite> sites;  // sorted by net name, cut layer and position
  std::vector<ViaSwap> swaps;
  std::vector<ViaDef> definedVias;  // the DEF-defined vias that the swaps use, by name
  std::map<int, double> caUsed;  // metal layer to short CA added by all swaps together, um2
  std::map<int, double> caEstimate;  // the same, summed over the swaps measured one by one
  int singleBefore = 0;
  int singleAfter = 0;
  SolverStats stats;
};

bool signalNet(const Net& net);

// DELAY OF A SWAP

// The net's wires, vias and pins, joined where they touch, to find the pins that lie beyond one via from the driver
class NetTree {
 public:
  NetTree(const Technology& tech, const Design& design, int net);
  int net() const { return net_; }
  int driver() const { return driver_; }  // index into Net::pins, -1 when no output or input port drives it
  int sinkCount() const;
  std::vector<int> pinsBeyond(int viaIndex) const;  // pins cut off from the driver without the via, none in a loop

 private:
  int net_ = -1;
  int driver_ = -1;
  int items_ = 0;
  std::vector<int> viaItem_, pinItem_;
  std::vector<std::pair<int, int>> links_;
};

struct SwapDelay {
  double coupling = 0;    // fF that the new metal adds to other nets
  double resistance = 0;  // ohm of the via as extracted, new less old
  double worst = 0;       // ps at the worst sink inside the setup margin
};

// RESISTANCE of each via of a LEF, which the technology reader leaves out
std::map<std::string, double> lefViaResistances(const std::string& path);

// Via resistance as OpenRCX extracts it
double extractedResistance(const Technology& tech, const Settings& settings, const ViaDef& via, bool defined);

// Coupling capacitance of the variant's new metal to other nets within 2 um on its own layer, fF, in all and by net
double addedCoupling(const Technology& tech, const ShapeIndex& index, const ViaSite& site, const Variant& variant);
std::map<int, double> couplingByNet(const Technology& tech, const ShapeIndex& index, const ViaSite& site,
                                    const Variant& variant);

// Setup delay change of a swap: the driver charges the added coupling, and the sinks beyond the via see the change
// of its resistance times their share of the load
SwapDelay estimateDelay(const Technology& tech, const Design& design, const ShapeIndex& index,
                        const Settings& settings, const NetTree& tree, const ViaSite& site, const Variant& variant);

const ViaDef& viaOf(const Technology& tech, const Variant& variant);

// Single-cut vias on regular nets that are neither supply nor clock nets
int countSingleCutSignalVias(const Technology& tech, const Design& design);

// Double-cut DEFAULT vias of the technology LEF whose cuts include the given single cut
std::vector<int> doubleCutVariants(const Technology& tech, int singleVia);

// Finds the sites and judges every variant against the layout
std::vector<ViaSite> findSites(const Technology& tech, const Design& design, const ShapeIndex& index,
                               const Settings& settings);

// Chooses the swaps and fills in status and evidence of every site
Plan planSwaps(const Technology& tech, const Design& design, const ShapeIndex& index, const Settings& settings,
               std::vector<ViaSite> sites);

Plan planVias(const Technology& tech, const Design& design, const ShapeIndex& index, const Settings& settings);

// Judges the chosen swaps again in site order, each against the layout's cuts and the swaps accepted before it, and
// returns the sites whose swap fails with the reason
std::vector<std::pair<int, std::string>> recheckSwaps(const Technology& tech, const Design& design,
                                                      const ShapeIndex& index, const std::vector<ViaSite>& sites);

// Judges the chosen swaps of each net together against the antenna model of the LEF and returns the sites whose swap
// is taken out with the reason
std::vector<std::pair<int, std::string>> antennaRecheck(const Technology& tech, const Design& design,
                                                        const ShapeIndex& index, const std::vector<ViaSite>& sites);

// Short CA change on each metal layer when all chosen swaps are made together, um2
std::map<int, double> planCaChange(const Technology& tech, const Design& design, const ShapeIndex& index,
                                   const std::vector<ViaSite>& sites, int threads);

std::string statusReason(SiteStatus status);

}  // namespace lihir::vias
